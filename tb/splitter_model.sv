package splitter_model;

  localparam int LANES = 4;
  localparam int TOWERS = 256;
  localparam int BEATS = 32;
  localparam int ENTRIES = 512;
  localparam int MOST_CHOICES = 256;

  typedef struct {
    int lane;
    logic [8:0] address;
    logic [15:0] energy;
    longint cycle;                      // clk edge of the transfer on the lane port
    int position;                       // place in the lane's transfers
  } cell_t;

  typedef struct {
    logic [31:0] word;
    longint cycle;
    int position;
  } arrival_t;

  typedef struct {
    logic [63:0] value;
    longint issued;                     // clk edge at which the upper half was presented
    longint done;                       // clk edge of the write response
  } lut_change_t;

  typedef int unsigned sums_t[TOWERS];

  // ARITHMETIC

  function automatic logic [15:0] product(logic [15:0] energy, logic [6:0] fraction);
    logic [22:0] scaled;
    if (fraction == 0)
      return energy;
    scaled = 23'(energy) * 23'(fraction) + 23'd64;
    return scaled[22:7];
  endfunction

  function automatic logic [15:0] saturate(int unsigned sum);
    return sum > 65535 ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [31:0] cell_word(logic [8:0] address, logic [15:0] energy, logic [5:0] tag, bit last);
    return {last, tag, energy, address};
  endfunction

  // Tags count modulo 64, and a is newer than b within half the range.
  function automatic bit newer(logic [5:0] a, logic [5:0] b);
    logic [5:0] distance;
    distance = a - b;
    return distance >= 1 && distance <= 31;
  endfunction

  class Event;
    logic [5:0] tag;
    bit error;
    bit aligned;                        // ALIGNED when the event started
    cell_t cells[$];

    function logic [LANES-1:0] lanes();
      lanes = 0;
      foreach (cells[i])
        lanes[cells[i].lane] = 1;
    endfunction
  endclass

  class Model;
    int banks;

    // Lane streams of transferred words, each lane starting at an event boundary
    arrival_t words[LANES][$];
    longint transfers[LANES][$];
    bit dropping[LANES];

    // Event sequencing
    logic [5:0] last_tag;
    bit aligned;
    bit sat_out[LANES];
    bit pending_error;
    int unsigned events_sent;

    // Sticky status expected of the block
    bit tag_error;
    bit split_conflict;
    bit row_range;

    // Table history per lane and entry, oldest first
    lut_change_t lut[int][$];

    function new(int banks = 8);
      this.banks = banks;
      core_reset();
    endfunction

    function void core_reset();
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane].delete();
        dropping[lane] = 1;
        sat_out[lane] = 0;
      end
      last_tag = 0;
      aligned = 0;
      pending_error = 0;
      events_sent = 0;
      tag_error = 0;
      split_conflict = 0;
      row_range = 0;
    endfunction

    // LANE STREAMS

    // After a core reset a lane throws away everything up to and including its first last word.
    function void push(int lane, logic [31:0] word, longint cycle);
      int position;
      position = transfers[lane].size();
      transfers[lane].push_back(cycle);
      if (dropping[lane]) begin
        if (word[31])
          dropping[lane] = 0;
        return;
      end
      words[lane].push_back('{word, cycle, position});
    endfunction

    function bit group_complete(int lane);
      foreach (words[lane][i])
        if (words[lane][i].word[31])
          return 1;
      return 0;
    endfunction

    function void take_group(int lane, Event into);
      arrival_t arrival;
      do begin
        arrival = words[lane].pop_front();
        if (into != null)
          into.cells.push_back('{lane, arrival.word[8:0], arrival.word[24:9], arrival.cycle, arrival.position});
      end while (!arrival.word[31]);
    endfunction

    function logic [5:0] head_tag(int lane);
      return words[lane][0].word[30:25];
    endfunction

    // The oldest head is the one that every other head is equal to or newer than.
    function bit oldest_head(output logic [5:0] oldest);
      oldest = head_tag(0);
      for (int lane = 0; lane < LANES; lane++) begin
        bit first;
        first = 1;
        for (int other = 0; other < LANES; other++)
          if (head_tag(other) != head_tag(lane) && !newer(head_tag(other), head_tag(lane)))
            first = 0;
        if (first) begin
          oldest = head_tag(lane);
          return 1;
        end
      end
      return 0;
    endfunction

    // Throws away the held events of the given lanes together, or returns 0
    // while any of their last words is still to come.
    function bit discard(bit [LANES-1:0] cut);
      for (int lane = 0; lane < LANES; lane++)
        if (cut[lane] && !group_complete(lane))
          return 0;
      for (int lane = 0; lane < LANES; lane++)
        if (cut[lane])
          take_group(lane, null);
      pending_error = 1;
      tag_error = 1;
      return 1;
    endfunction

    // EVENT SEQUENCE

    // Forms the next event that the block must send, or returns 0 when the
    // transferred words do not yet decide one.
    function bit next_event(output Event found);
      found = null;
      forever begin
        logic [5:0] tag;
        bit [LANES-1:0] cut;
        bit all_equal;

        for (int lane = 0; lane < LANES; lane++)
          if (words[lane].size() == 0)
            return 0;

        // rule 1, stale heads while aligned
        cut = 0;
        if (aligned)
          for (int lane = 0; lane < LANES; lane++)
            if (!newer(head_tag(lane), last_tag))
              cut[lane] = 1;
        if (cut != 0) begin
          if (!discard(cut))
            return 0;
          continue;
        end

        // rule 4, no oldest head
        if (!oldest_head(tag)) begin
          if (!discard('1))
            return 0;
          continue;
        end

        // rule 3, second sit-out in a row while aligned
        if (aligned)
          for (int lane = 0; lane < LANES; lane++)
            if (head_tag(lane) != tag && sat_out[lane])
              cut[lane] = 1;
        if (cut != 0) begin
          if (!discard(cut))
            return 0;
          for (int lane = 0; lane < LANES; lane++)
            if (cut[lane])
              sat_out[lane] = 0;
          aligned = 0;
          continue;
        end

        for (int lane = 0; lane < LANES; lane++)
          if (head_tag(lane) == tag && !group_complete(lane))
            return 0;

        // rule 2, start with the oldest tag
        found = new;
        found.tag = tag;
        found.error = pending_error;
        found.aligned = aligned;
        all_equal = 1;
        for (int lane = 0; lane < LANES; lane++)
          if (head_tag(lane) == tag) begin
            take_group(lane, found);
            sat_out[lane] = 0;
          end else begin
            sat_out[lane] = 1;
            found.error = 1;
            all_equal = 0;
          end
        if (all_equal)
          aligned = 1;
        if (found.error)
          tag_error = 1;
        last_tag = tag;
        pending_error = 0;
        events_sent++;
        return 1;
      end
    endfunction

    // FRACTION TABLES

    function int key(int lane, logic [8:0] address);
      return lane * ENTRIES + int'(address);
    endfunction

    function void lut_write(int lane, logic [8:0] address, logic [63:0] value, longint issued, longint done);
      lut[key(lane, address)].push_back('{value, issued, done});
    endfunction

    // Known content after a read-back, with no doubt left about earlier writes.
    function void lut_known(int lane, logic [8:0] address, logic [63:0] value, longint cycle);
      lut[key(lane, address)].delete();
      lut[key(lane, address)].push_back('{value, cycle, cycle});
    endfunction

    // Words that the lookup of a cell may have read: the one written before the
    // cell arrived, and any issued before its lookup at the latest. The pin
    // register holds two words, so the lookup is done when the word two places
    // behind it on the lane transfers, and in any case before the first beat.
    function void choices(cell_t target, longint first_beat, ref logic [63:0] found[$]);
      lut_change_t changes[$];
      int settled;
      longint latest;
      found.delete();
      latest = first_beat;
      if (transfers[target.lane].size() > target.position + 2 && transfers[target.lane][target.position + 2] < latest)
        latest = transfers[target.lane][target.position + 2];
      if (!lut.exists(key(target.lane, target.address)))
        return;
      changes = lut[key(target.lane, target.address)];
      settled = -1;
      foreach (changes[i])
        if (changes[i].done <= target.cycle)
          settled = i;
      if (settled < 0)
        return;
      found.push_back(changes[settled].value);
      for (int i = settled + 1; i < changes.size(); i++)
        if (changes[i].issued < latest && changes[i].value != found[found.size() - 1])
          found.push_back(changes[i].value);
    endfunction

    // SPLITS

    function void add_cell(logic [63:0] word, logic [15:0] energy, ref sums_t sums, ref bit conflict, ref bit range);
      bit [15:0] named;
      named = 0;
      for (int k = 0; k < 4; k++) begin
        logic [15:0] split;
        int bank;
        int tower;
        split = word[16 * k +: 16];
        bank = int'(split[15:12]);
        if (bank >= banks)
          continue;
        if (named[bank]) begin
          conflict = 1;
          continue;
        end
        named[bank] = 1;
        tower = int'(split[11:7]) * banks + bank;
        if (tower >= TOWERS) begin
          range = 1;
          continue;
        end
        sums[tower] += product(energy, split[6:0]);
      end
    endfunction

    // Compares an event seen at the output with the expected one. Cells whose
    // entry was rewritten during the event are tried with each word they may have seen.
    function bit agrees(Event expected, logic [15:0] seen[TOWERS], longint first_beat, output string why);
      sums_t base;
      sums_t trial;
      bit conflict;
      bit range;
      cell_t doubtful[$];
      logic [63:0] options[$][$];
      int combinations;
      int mismatches;

      why = "";
      foreach (base[t])
        base[t] = 0;
      conflict = 0;
      range = 0;
      combinations = 1;
      foreach (expected.cells[i]) begin
        logic [63:0] found[$];
        choices(expected.cells[i], first_beat, found);
        if (found.size() == 0) begin
          $sformat(why, "lane %0d cell %03h uses an entry that was never loaded", expected.cells[i].lane, expected.cells[i].address);
          return 0;
        end
        if (found.size() == 1)
          add_cell(found[0], expected.cells[i].energy, base, conflict, range);
        else begin
          doubtful.push_back(expected.cells[i]);
          options.push_back(found);
          combinations *= found.size();
        end
      end
      if (combinations > MOST_CHOICES) begin
        $sformat(why, "%0d table words to try, the test rewrites too much during one event", combinations);
        return 0;
      end

      for (int choice = 0; choice < combinations; choice++) begin
        bit trial_conflict;
        bit trial_range;
        int rest;
        trial = base;
        trial_conflict = conflict;
        trial_range = range;
        rest = choice;
        foreach (doubtful[i]) begin
          add_cell(options[i][rest % options[i].size()], doubtful[i].energy, trial, trial_conflict, trial_range);
          rest = rest / options[i].size();
        end
        mismatches = 0;
        foreach (trial[t])
          if (saturate(trial[t]) != seen[t]) begin
            if (mismatches < 4 && choice == 0)
              why = {why, $sformatf(" tower %0d expected %0d seen %0d;", t, saturate(trial[t]), seen[t])};
            mismatches++;
          end
        if (mismatches == 0) begin
          split_conflict |= trial_conflict;
          row_range |= trial_range;
          why = "";
          return 1;
        end
        if (choice == 0)
          why = {$sformatf("%0d towers differ:", mismatches), why};
      end
      return 0;
    endfunction

  endclass

endpackage
