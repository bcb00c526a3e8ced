#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
CELL_MODEL = ROOT / "scripts" / "sg13g2_slgcp_1.v"
TIME_LIMIT = 900

# MUTATIONS
# Each is a sed script applied to a copy of one RTL file. A case from tests/cases takes the
# place of the mutation and must then be shown not equivalent.
LANE_CODE = r"s/enabled\[k\] = 32'(code\[k\]) < NUM_BANKS;/enabled[k] = 32'(k == {split} ? code[k] | 4'b0100 : code[k]) < NUM_BANKS;/"
BANK_GATE = r"s/ || drain_read\[b\] || clear_valid || !core_rst_n;/ || 1'b1 || clear_valid || !core_rst_n;/"
BANK_ACTIVE = r"s/assign active = issue_valid || drain_read || clear_valid || read_update/assign active = !(issue_valid || drain_read || clear_valid) || read_update/"
# The lane gate proof looks at the RTL as written, so its mutant needs no copy.
LANE_GATE = ""


def mutate(source, script, target):
    result = subprocess.run(["sed", "-e", script, str(source)], capture_output=True, text=True, check=True)
    if result.stdout == source.read_text():
        raise SystemExit(f"mutation leaves {source.name} unchanged: {script}")
    target.write_text(result.stdout)


def run(command, cwd, log):
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.time() - start


# LANE BANK CODE
# Combinational, so the lane is compared register by register, the table SRAM and the clock gate
# cell taken as black boxes that both designs share by name.
BOXES = """(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
"""


def lane_code(work, script, split):
    mutate(RTL / "lane_front.sv", script.replace("{split}", str(split)), work / "lane_front_mutant.sv")
    (work / "boxes.v").write_text(BOXES)
    design = "read_verilog -sv boxes.v\nread_slang --top lane_front {lane} {rtl}/lut_ram.sv {rtl}/clock_gate.sv\nprep -top lane_front\n"
    (work / "lane_code.eqy").write_text(
        "[gold]\n" + design.format(lane=RTL / "lane_front.sv", rtl=RTL) + "\n"
        "[gate]\n" + design.format(lane="lane_front_mutant.sv", rtl=RTL) + "\n"
        "[strategy sat]\nuse sat\ndepth 5\n")
    status, seconds = run(["eqy", "-f", "-j", "3", "lane_code.eqy"], work, work / "eqy.log")
    verdict = {0: "PASS", 2: "FAIL"}.get(status, "ERROR" if status is not None else "TIMEOUT")
    return verdict, seconds, work / "eqy.log"


# BANK CLOCK GATE
# The bank section of the top is copied out twice, for one bank, with and without the mutation.
# The SRAM is a model whose read data is one free value shared by both copies, which stands for
# any content as long as both copies drive the same port operations, and that is checked.
SLICE = """module bank_slice_{name} #(
  parameter int NUM_BANKS = 8,
  parameter int QUEUE_DEPTH = 16,
  parameter int BANK = {bank}
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic [NUM_BANKS*4-1:0]    xb_valid,
  input  logic [NUM_BANKS*4*5-1:0]  xb_row,
  input  logic [NUM_BANKS*4*16-1:0] xb_value,
  input  logic [NUM_BANKS*4*8-1:0]  xb_event,
  input  logic [NUM_BANKS-1:0]      drain_read_in,
  input  logic [NUM_BANKS*5-1:0]    drain_row_in,
  input  logic [2:0]                drain_slot_in,
  input  logic [7:0]                drain_event_in,
  input  logic                      clear_valid_in,
  input  logic [7:0]                clear_addr_in,
  input  logic [7:0]                clear_tag_in
);

  localparam int NB = NUM_BANKS;
  logic scan_en;

  assign scan_en = 1'b0;

{body}
  assign drain_read = drain_read_in;
  assign drain_row = drain_row_in;
  assign drain_slot = drain_slot_in;
  assign drain_event = drain_event_in;
  assign clear_valid = clear_valid_in;
  assign clear_addr = clear_addr_in;
  assign clear_tag = clear_tag_in;

endmodule
"""

SRAM_MODEL = """module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_ADDR, A_BIST_ADDR,
  input  logic [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output logic [31:0] A_DOUT,
  input  logic        B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  logic [7:0]  B_ADDR, B_BIST_ADDR,
  input  logic [31:0] B_DIN, B_BM, B_BIST_DIN, B_BIST_BM,
  output logic [31:0] B_DOUT
);

  assign A_DOUT = '0;

  always_ff @(posedge B_CLK)
    if (B_MEN && B_REN)
      B_DOUT <= bank_gate_proof.read_value;

endmodule
"""

FIRST_STEP = """module first_step (output wire first);
  assign first = $initstate;
endmodule
"""

# Registers that an edge with the gate shut changes in the free copy are compared only where
# they are read: queue entries while valid and the pipeline stages while their valid bit is set.
STATE = [
    "`O.u_queue.entry_valid == `M.u_queue.entry_valid",
    "`O.u_queue.head == `M.u_queue.head",
    "`O.u_queue.tail == `M.u_queue.tail",
    "!`O.u_queue.entry_valid[e] || `O.u_queue.entry_value[e] == `M.u_queue.entry_value[e]",
    "!`O.u_queue.entry_valid[e] || `O.u_queue.entry_event[e] == `M.u_queue.entry_event[e]",
    "!`O.u_queue.entry_valid[e] || `O.u_queue.entry_row[e] == `M.u_queue.entry_row[e]",
    "`O.u_bank.read_update == `M.u_bank.read_update",
    "`O.u_bank.read_drain == `M.u_bank.read_drain",
    "`O.u_bank.add_update == `M.u_bank.add_update",
    "`O.u_bank.add_drain == `M.u_bank.add_drain",
    "!(`O.u_bank.read_update || `O.u_bank.read_drain)"
    " || (`O.u_bank.read_addr == `M.u_bank.read_addr && `O.u_bank.read_event == `M.u_bank.read_event)",
    "!`O.u_bank.read_update || `O.u_bank.read_value == `M.u_bank.read_value",
    "!(`O.u_bank.add_update || `O.u_bank.add_drain)"
    " || (`O.u_bank.add_addr == `M.u_bank.add_addr && `O.u_bank.add_event == `M.u_bank.add_event"
    " && `O.u_bank.rd_word == `M.u_bank.rd_word)",
    "!`O.u_bank.add_update || `O.u_bank.add_value == `M.u_bank.add_value",
    "`O.u_bank.forward1_addr == `M.u_bank.forward1_addr",
    "`O.u_bank.forward1_word == `M.u_bank.forward1_word",
    "`O.u_bank.forward2_addr == `M.u_bank.forward2_addr",
    "`O.u_bank.forward2_word == `M.u_bank.forward2_word",
    "`O.u_bank.u_ram.u_sram.B_DOUT == `M.u_bank.u_ram.u_sram.B_DOUT",
]

# What leaves the slice, and the SRAM ports. Read data reaches the drain only in the cycle after
# a drain read is registered.
PORTS = [
    "original.credit_return[3*BANK +: 3] == mutant.credit_return[3*BANK +: 3]",
    "original.queue_slots[8*BANK +: 8] == mutant.queue_slots[8*BANK +: 8]",
    "original.bank_slots[8*BANK +: 8] == mutant.bank_slots[8*BANK +: 8]",
    "!`O.u_bank.add_drain || original.rd_word[32*BANK +: 32] == mutant.rd_word[32*BANK +: 32]",
    "`O.u_bank.ram_rd_enable == `M.u_bank.ram_rd_enable",
    "!`O.u_bank.ram_rd_enable || `O.u_bank.ram_rd_addr == `M.u_bank.ram_rd_addr",
    "`O.u_bank.ram_wr_enable == `M.u_bank.ram_wr_enable",
    "!`O.u_bank.ram_wr_enable"
    " || (`O.u_bank.ram_wr_addr == `M.u_bank.ram_wr_addr && `O.u_bank.ram_wr_data == `M.u_bank.ram_wr_data)",
    "!(`O.u_bank.ram_rd_enable || `O.u_bank.ram_wr_enable) || `O.bank_enable",
    "!(`M.u_bank.ram_rd_enable || `M.u_bank.ram_wr_enable) || `M.bank_enable",
]


def harness(bank):
    def checks(items, indent):
        lines = []
        for item in items:
            if "[e]" in item:
                lines.append(f"{indent}for (int e = 0; e < 16; e++)\n{indent}  CHECK ({item});")
            elif "[j]" in item:
                lines.append(f"{indent}for (int j = 0; j < 4; j++)\n{indent}  CHECK ({item});")
            else:
                lines.append(f"{indent}CHECK ({item});")
        return "\n".join(lines)

    state = checks(STATE, "    ")
    return f"""`define O original.bank[{bank}]
`define M mutant.bank[{bank}]

module bank_gate_proof (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic [31:0]  xb_valid,
  input  logic [159:0] xb_row,
  input  logic [511:0] xb_value,
  input  logic [255:0] xb_event,
  input  logic [7:0]   drain_read,
  input  logic [39:0]  drain_row,
  input  logic [2:0]   drain_slot,
  input  logic [7:0]   drain_event,
  input  logic         clear_valid,
  input  logic [7:0]   clear_addr,
  input  logic [7:0]   clear_tag,
  input  logic [31:0]  read_value
);

  localparam int BANK = {bank};

  logic first;

  first_step u_first (.first(first));

  bank_slice_original original (.clk, .core_rst_n, .xb_valid, .xb_row, .xb_value, .xb_event,
    .drain_read_in(drain_read), .drain_row_in(drain_row), .drain_slot_in(drain_slot), .drain_event_in(drain_event),
    .clear_valid_in(clear_valid), .clear_addr_in(clear_addr), .clear_tag_in(clear_tag));

  bank_slice_mutant mutant (.clk, .core_rst_n, .xb_valid, .xb_row, .xb_value, .xb_event,
    .drain_read_in(drain_read), .drain_row_in(drain_row), .drain_slot_in(drain_slot), .drain_event_in(drain_event),
    .clear_valid_in(clear_valid), .clear_addr_in(clear_addr), .clear_tag_in(clear_tag));

  // STATE RELATION
  // Assumed in the first step, so that both copies start from one arbitrary state, and asserted
  // after it, which makes it the induction invariant.
  logic state_match;

  always_comb begin
    state_match = 1'b1;
{state.replace("CHECK (", "state_match &= (")}
  end

  always_comb begin
    if (first)
      assume (state_match);
    else begin
{checks(STATE, "      ").replace("CHECK (", "assert (")}
    end
  end

  // OUTPUTS AND SRAM PORTS
  always_comb begin
{checks(PORTS, "    ").replace("CHECK (", "assert (")}
  end

endmodule
"""


def extract_banks(script, target, name, bank):
    lines = (RTL / "splitter.sv").read_text().split("\n")
    starts = [i for i, line in enumerate(lines) if line.strip() == "// BANKS"]
    ends = [i for i, line in enumerate(lines) if line.strip() == "// SEQUENCER"]
    if len(starts) != 1 or len(ends) != 1:
        raise SystemExit("splitter.sv: no single BANKS section ahead of the sequencer")
    section = target.with_suffix(".section")
    section.write_text("\n".join(lines[starts[0]:ends[0]]).rstrip() + "\n")
    body = section.read_text()
    if script:
        mutate(section, script, section)
        body = section.read_text()
    loop = "for (genvar b = 0; b < NB; b++) begin : bank"
    if body.count(loop) != 1:
        raise SystemExit("splitter.sv: the bank loop has changed")
    body = body.replace(loop, "for (genvar b = BANK; b < BANK + 1; b++) begin : bank")
    target.write_text(SLICE.format(name=name, bank=bank, body=body))


def gate_to_enable(text, gclk, enable, clk, prefix):
    # Each flop behind a clock gate becomes a flop with that gate's enable on the free clock,
    # which is what the latch-based gate does for inputs that settle while the clock is low.
    count = 0
    wires = []
    cells = []

    def gate(kind, name, a, b, y):
        params = "    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n"
        ports = f"    connect \\A {a}\n"
        if b:
            params += "    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH 1\n"
            ports += f"    connect \\B {b}\n"
        return f"  cell {kind} {name}\n{params}    parameter \\Y_WIDTH 1\n{ports}    connect \\Y {y}\n  end\n"

    def convert(match):
        nonlocal count
        cell = match.group(0)
        kind = match.group(1)
        if f"    connect \\CLK {gclk}\n" not in cell:
            return cell
        count += 1
        cell = cell.replace(f"    connect \\CLK {gclk}\n", f"    connect \\CLK {clk}\n")
        if kind in ("$dff", "$adff", "$aldff"):
            cell = cell.replace(f"cell {kind} ", f"cell {kind}e ", 1)
            cell = cell.replace("    parameter \\CLK_POLARITY", "    parameter \\EN_POLARITY 1\n    parameter \\CLK_POLARITY", 1)
            return cell.replace("  end\n", f"    connect \\EN {enable}\n  end\n")
        if kind not in ("$dffe", "$adffe", "$aldffe"):
            raise SystemExit(f"{kind} behind the clock gate {gclk} is not handled")
        own = re.search(r"    connect \\EN (.*)\n", cell).group(1)
        wire = f"\\{prefix}_gate_enable_{count}"
        wires.append(f"  wire {wire}\n")
        if "parameter \\EN_POLARITY 0" in cell:
            wires.append(f"  wire {wire}_low\n")
            cells.append(gate("$not", wire + "_not", own, None, wire + "_low"))
            own = wire + "_low"
            cell = cell.replace("parameter \\EN_POLARITY 0", "parameter \\EN_POLARITY 1")
        cells.append(gate("$and", wire + "_and", own, enable, wire))
        return re.sub(r"    connect \\EN .*\n", lambda _: f"    connect \\EN {wire}\n", cell)

    text = re.sub(r"  cell (\$[a-z]+) [^\n]*\n(?:    [^\n]*\n)*?  end\n", convert, text)
    header = re.search(r"^module .*\n", text, re.M)
    if not header or not text.rstrip().endswith("end"):
        raise SystemExit("unexpected RTLIL layout")
    text = text[:header.end()] + "".join(wires) + text[header.end():].rstrip()[:-3] + "".join(cells) + "end\n"
    return text, count


def gates_to_enables(text):
    # Every clock gate cell is found by its AND of the clock and the latched enable. Flops on a gate's
    # output move to the gate's input clock with the enable added, and the passes repeat until no
    # flop is left behind a gate, which also resolves gates that sit behind another gate.
    ands = re.findall(r'  attribute \\src "[^"]*sg13g2_slgcp_1\.v:15[^"]*"\n  cell \$and [^\n]*\n((?:    [^\n]*\n)*?)  end\n', text)
    latches = {}
    for body in re.findall(r'  cell \$dlatch [^\n]*\n((?:    [^\n]*\n)*?)  end\n', text):
        q = re.search(r"    connect \\Q (.*)\n", body).group(1)
        latches[q] = re.search(r"    connect \\D (.*)\n", body).group(1)
    gates = {}
    for body in ands:
        pins = dict(re.findall(r"    connect \\([ABY]) (.*)\n", body))
        if pins["B"] not in latches:
            raise SystemExit(f"clock gate {pins['Y']} has no latch")
        gates[pins["Y"]] = (pins["A"], latches[pins["B"]])
    if not gates:
        raise SystemExit("no clock gate found")
    total = 0
    for _ in range(len(gates) + 1):
        moved = 0
        for number, (gclk, (clk, enable)) in enumerate(sorted(gates.items())):
            text, count = gate_to_enable(text, gclk, enable, clk, f"gate{number}_{total}")
            moved += count
        total += moved
        if moved == 0:
            break
    leftover = [line for line in text.split("\n") if line.strip().startswith("connect \\CLK ")
                and line.strip()[len("connect \\CLK "):] in gates]
    if leftover:
        raise SystemExit(f"flops left behind a clock gate: {leftover[0].strip()}")
    return text, total


def bank_gate(work, script, bank, target):
    extract_banks(None, work / "slice_original.sv", "original", bank)
    bank_module = RTL / "accum_bank.sv"
    if target == "splitter.sv":
        extract_banks(script, work / "slice_mutant.sv", "mutant", bank)
    else:
        # The mutant copy gets a bank module of its own, under another name.
        bank_module = work / "accum_bank_mutant.sv"
        mutate(RTL / "accum_bank.sv", script + "\ns/^module accum_bank (/module accum_bank_mutant (/", bank_module)
        extract_banks(r"s/^    accum_bank u_bank (/    accum_bank_mutant u_bank (/", work / "slice_mutant.sv", "mutant", bank)
    (work / "sram_model.sv").write_text(SRAM_MODEL)
    (work / "first_step.v").write_text(FIRST_STEP)
    (work / "harness.sv").write_text(harness(bank))
    sources = ["sram_model.sv"] + [str(RTL / f) for f in ("clock_gate.sv", "accum_ram.sv", "merge_queue.sv", "accum_bank.sv")] \
        + ([str(bank_module)] if target != "splitter.sv" else []) + ["slice_original.sv", "slice_mutant.sv", "harness.sv"]
    # The RTL's own assertions hold only in the block, so they are taken out here.
    read = (f"read_verilog -formal first_step.v\nread_verilog {CELL_MODEL}\n"
            f"read_slang --top bank_gate_proof {' '.join(sources)}\n"
            "prep -top bank_gate_proof\nflatten\n"
            "chformal -remove t:$check a:src=*merge_queue.sv* a:src=*accum_bank*.sv* %u %i\n"
            "memory_map\nopt -fast\nopt_clean\nwrite_rtlil design.il\n")
    (work / "read.ys").write_text(read)
    status, _ = run(["yosys", "-q", "-l", "read.log", "read.ys"], work, work / "read.out")
    if status != 0:
        return "ERROR", 0, work / "read.log"
    text, _ = gates_to_enables((work / "design.il").read_text())
    (work / "design_enable.il").write_text(text)
    (work / "bank_gate.sby").write_text(
        "[options]\nmode prove\ndepth 2\n\n[engines]\nsmtbmc yices\n\n"
        "[script]\nread_rtlil design_enable.il\n\n[files]\ndesign_enable.il\n")
    status, seconds = run(["sby", "-f", "bank_gate.sby"], work, work / "sby.log")
    verdict = "TIMEOUT" if status is None else (work / "bank_gate" / "status").read_text().split()[0] \
        if (work / "bank_gate" / "status").exists() else "ERROR"
    if verdict == "FAIL" and not list((work / "bank_gate").glob("engine_*/trace.vcd")):
        verdict = "UNKNOWN"
    return verdict, seconds, work / "sby.log"


# LANE CLOCK GATE
# A gate held open changes nothing when, in every cycle that the gate shuts out, no flop behind
# it would change on the edge and the SRAM takes no operation. That is proved on the lane as
# written: whenever the lane gate's enable is low, the lookup, word and product stages' own gates
# are shut, the SRAM is not enabled and read_pending is clear, which is the value it would load.
# Two copies then step alike from any shared state, so the gate held open is equivalent.
# The table's contents play no part, so the SRAM model reads zero.
LANE_SRAM_MODEL = """module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [8:0]  A_ADDR, A_BIST_ADDR,
  input  logic [63:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output logic [63:0] A_DOUT
);

  assign A_DOUT = '0;

endmodule
"""

LANE_INPUTS = [("tc_data", 32), ("tc_valid", 1), ("lane_open", 1), ("admit", 1), ("drop", 1), ("admit_event", 8),
               ("lut_req", 1), ("lut_we", 1), ("lut_addr", 9), ("lut_wdata", 64)]

# Reachable-state facts that the property needs: an offered head is full, and a lookup in flight
# has its SRAM read pending. They are assumed in the first step and proved after it, and hold
# after reset, when all four flops are clear. The sequencer admits only an offered head.
LANE_FACTS = ["!lane.offered || lane.head_full", "!lane.lookup_valid || lane.read_pending"]
LANE_SHUT = "lane.gate_enable || !(lane.lookup_enable || lane.word_enable || lane.product_enable || lane.sram_enable || lane.read_pending)"


def lane_harness():
    def width(bits):
        return f"[{bits - 1}:0] " if bits > 1 else ""

    ports = ",\n".join(["  input  logic clk", "  input  logic rst_n"]
                       + [f"  input  logic {width(bits)}{name}" for name, bits in LANE_INPUTS])
    pins = ",\n    ".join([".clk", ".rst_n", ".scan_en(1'b0)"] + [f".{name}" for name, _ in LANE_INPUTS]
                          + [".tc_ready()", ".head_valid(head_valid)", ".head_first()", ".head_last()", ".head_tag()",
                             ".lut_rdata()", ".cell_valid()", ".split_valid()", ".split_bank()", ".split_row()",
                             ".split_value()", ".split_event()", ".stage_slots()", ".split_conflict()", ".row_range()"])
    facts = " && ".join(f"({fact})" for fact in LANE_FACTS)
    return f"""module lane_gate_proof (
{ports}
);

  logic first;
  logic head_valid;

  first_step u_first (.first(first));

  lane_front lane (
    {pins}
  );

  always_comb begin
    assume (!admit || head_valid);
    if (first)
      assume ({facts});
    else
      assert ({facts});
    assert ({LANE_SHUT});
  end

endmodule
"""


def lane_gate(work, script):
    lane = work / "lane_front.sv"
    if script:
        mutate(RTL / "lane_front.sv", script, lane)
    else:
        shutil.copy(RTL / "lane_front.sv", lane)
    (work / "first_step.v").write_text(FIRST_STEP)
    (work / "harness.sv").write_text(lane_harness())
    (work / "sram_model.sv").write_text(LANE_SRAM_MODEL)
    sources = ["sram_model.sv", str(RTL / "clock_gate.sv"), str(RTL / "lut_ram.sv"), "lane_front.sv", "harness.sv"]
    read = (f"read_verilog -formal first_step.v\nread_verilog {CELL_MODEL}\n"
            f"read_slang --top lane_gate_proof {' '.join(sources)}\n"
            "prep -top lane_gate_proof\nflatten\nopt -fast\nopt_clean\nwrite_rtlil design.il\n")
    (work / "read.ys").write_text(read)
    status, _ = run(["yosys", "-q", "-l", "read.log", "read.ys"], work, work / "read.out")
    if status != 0:
        return "ERROR", 0, work / "read.log"
    text, _ = gates_to_enables((work / "design.il").read_text())
    (work / "design_enable.il").write_text(text)
    (work / "lane_gate.sby").write_text(
        "[options]\nmode prove\ndepth 2\n\n[engines]\nsmtbmc yices\n\n"
        "[script]\nread_rtlil design_enable.il\n\n[files]\ndesign_enable.il\n")
    status, seconds = run(["sby", "-f", "lane_gate.sby"], work, work / "sby.log")
    verdict = "TIMEOUT" if status is None else (work / "lane_gate" / "status").read_text().split()[0] \
        if (work / "lane_gate" / "status").exists() else "ERROR"
    if verdict == "FAIL" and not list((work / "lane_gate").glob("engine_*/trace.vcd")):
        verdict = "UNKNOWN"
    return verdict, seconds, work / "sby.log"


PROOFS = {
    "lane_code": [(f"split {k}", lambda work, script, k=k: lane_code(work, script, k)) for k in range(4)],
    "bank_gate": [("bank 4", lambda work, script: bank_gate(work, script, 4, "splitter.sv"))],
    "bank_active": [("bank 7", lambda work, script: bank_gate(work, script, 7, "accum_bank.sv"))],
    "lane_gate": [("lane", lane_gate)],
}
SCRIPTS = {"lane_code": LANE_CODE, "bank_gate": BANK_GATE, "bank_active": BANK_ACTIVE, "lane_gate": LANE_GATE}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--case", help="sed script from tests/cases that must give a counterexample")
    args = parser.parse_args()

    script = SCRIPTS[args.proof] if not args.case else pathlib.Path(args.case).read_text()
    name = args.proof if not args.case else pathlib.Path(args.case).stem
    failed = False
    parts = [("case", PROOFS[args.proof][0][1])] if args.case else PROOFS[args.proof]
    for label, prove in parts:
        work = pathlib.Path(args.build).resolve() / name / label.replace(" ", "_")
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        verdict, seconds, log = prove(work, script)
        wanted = "FAIL" if args.case else "PASS"
        outcome = "pass" if verdict == wanted else "FAIL"
        failed |= verdict != wanted
        what = "equivalent" if verdict == "PASS" else "counterexample" if verdict == "FAIL" else verdict.lower()
        print(f"{name} ({label}): {outcome}, {what} in {seconds:.0f} s (see {log})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
