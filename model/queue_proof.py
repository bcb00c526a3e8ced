#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

from mutant_proofs import CELL_MODEL, FIRST_STEP, RTL, gate_to_enable, run

# The queue of release 1.0, which added each merge one edge late behind the head select.
RELEASE = "21a4159"

# Both queues see the same inputs, under the credit rule that an allocation never lands on an
# entry that stays valid. The release's value of an entry is its entry_total, the sum with the
# held totals added.
HARNESS = """module queue_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  in_valid,
  input  logic [19:0] in_row,
  input  logic [31:0] in_event,
  input  logic [63:0] in_value,
  input  logic        issue_block
);

  logic        old_issue_valid, new_issue_valid;
  logic [4:0]  old_issue_row, new_issue_row;
  logic [7:0]  old_issue_event, new_issue_event;
  logic [23:0] old_issue_value, new_issue_value;
  logic [2:0]  old_credit_return, new_credit_return;
  logic [7:0]  old_pending_slots, new_pending_slots;
  logic        old_active, new_active;

  merge_queue_release u_old (
    .clk, .rst_n, .in_valid, .in_row, .in_event, .in_value, .issue_block,
    .issue_valid (old_issue_valid), .issue_row (old_issue_row), .issue_event (old_issue_event),
    .issue_value (old_issue_value), .credit_return (old_credit_return),
    .pending_slots (old_pending_slots), .active (old_active));

  merge_queue u_new (
    .clk, .rst_n, .test_enable (1'b0), .in_valid, .in_row, .in_event, .in_value, .issue_block,
    .issue_valid (new_issue_valid), .issue_row (new_issue_row), .issue_event (new_issue_event),
    .issue_value (new_issue_value), .credit_return (new_credit_return),
    .pending_slots (new_pending_slots), .active (new_active));

  logic first;

  first_step u_first (.first(first));

  // CREDITS
  always_comb
    assume ((u_old.entry_load & u_old.entry_valid & ~u_old.issue_entry) == '0);

  // STATE RELATION
  // Assumed in the first step and asserted after it, which makes it the induction invariant.
  logic state_match;

  always_comb begin
    state_match = u_old.entry_valid == u_new.entry_valid && u_old.head == u_new.head && u_old.tail == u_new.tail;
    for (int e = 0; e < 16; e++) begin
      state_match &= u_old.entry_event[e] == u_new.entry_event[e];
      state_match &= u_old.entry_row[e] == u_new.entry_row[e];
      state_match &= !u_old.entry_valid[e] || u_old.entry_total[e] == u_new.entry_value[e];
    end
  end

  always_comb begin
    if (first)
      assume (state_match);
    else
      assert (state_match);
  end

  // PORTS
  // The issued value counts only with issue_valid, since the bank adds it only then.
  always_comb begin
    assert (old_issue_valid == new_issue_valid);
    assert (old_issue_row == new_issue_row);
    assert (old_issue_event == new_issue_event);
    assert (!old_issue_valid || old_issue_value == new_issue_value);
    assert (old_credit_return == new_credit_return);
    assert (old_pending_slots == new_pending_slots);
    assert (old_active == new_active);
  end

endmodule
"""

ENTRY_CLOCK = r"\\u_new\.entry\[\d+\]\.(?:(?:value|key)_clk|u_(?:value|key)_gate\.gclk)"


def prove(work, queue):
    release = subprocess.run(["git", "show", f"{RELEASE}:rtl/merge_queue.sv"], cwd=RTL.parent,
                             capture_output=True, text=True, check=True).stdout
    (work / "release_queue.sv").write_text(release.replace("module merge_queue #(", "module merge_queue_release #(", 1))
    (work / "harness.sv").write_text(HARNESS)
    (work / "first_step.v").write_text(FIRST_STEP)
    # The queues' own assertions hold only under the block's credits, so they are taken out here.
    read = (f"read_verilog -formal first_step.v\nread_verilog {CELL_MODEL}\n"
            f"read_slang --top queue_proof release_queue.sv {queue} {RTL / 'clock_gate.sv'} harness.sv\n"
            "prep -top queue_proof\nflatten\n"
            "chformal -remove t:$check a:src=*queue.sv* %i\n"
            "memory_map\nopt -fast\nopt_clean\nwrite_rtlil design.il\n")
    (work / "read.ys").write_text(read)
    status, _ = run(["yosys", "-q", "-l", "read.log", "read.ys"], work, work / "read.out")
    if status != 0:
        return "ERROR", 0, work / "read.log"

    # Each entry flop gets its gate's enable on the free clock.
    text = (work / "design.il").read_text()
    clocks = sorted(set(re.findall(rf"    connect \\CLK ({ENTRY_CLOCK})\n", text)))
    if len(clocks) != 32:
        raise SystemExit(f"found {len(clocks)} entry clocks in the queue, not 32")
    for clock in clocks:
        enable = re.sub(r"\.(?:(value|key)_clk|u_(value|key)_gate\.gclk)$",
                        lambda match: f".u_{match[1] or match[2]}_gate.enable", clock)
        text, _ = gate_to_enable(text, clock, enable, "\\clk", "entry")
    if re.search(rf"    connect \\CLK {ENTRY_CLOCK}\n", text):
        raise SystemExit("flops left on an entry clock")
    (work / "design_enable.il").write_text(text)

    (work / "queue.sby").write_text(
        "[options]\nmode prove\ndepth 2\n\n[engines]\nsmtbmc yices\n\n"
        "[script]\nread_rtlil design_enable.il\n\n[files]\ndesign_enable.il\n")
    status, seconds = run(["sby", "-f", "queue.sby"], work, work / "sby.log")
    status_file = work / "queue" / "status"
    verdict = "TIMEOUT" if status is None else status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    return verdict, seconds, work / "sby.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--case", help="sed script from tests/cases that must give a counterexample")
    args = parser.parse_args()

    name = "queue_structure" if not args.case else pathlib.Path(args.case).stem
    work = pathlib.Path(args.build).resolve() / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    queue = RTL / "merge_queue.sv"
    if args.case:
        changed = subprocess.run(["sed", "-f", args.case, str(queue)], capture_output=True, text=True, check=True).stdout
        if changed == queue.read_text():
            raise SystemExit(f"{args.case} leaves merge_queue.sv unchanged")
        queue = work / "merge_queue.sv"
        queue.write_text(changed)
    verdict, seconds, log = prove(work, queue)
    wanted = "FAIL" if args.case else "PASS"
    what = "equivalent" if verdict == "PASS" else "counterexample" if verdict == "FAIL" else verdict.lower()
    print(f"{name}: {'pass' if verdict == wanted else 'FAIL'}, {what} in {seconds:.0f} s (see {log})")
    sys.exit(0 if verdict == wanted else 1)


if __name__ == "__main__":
    main()
