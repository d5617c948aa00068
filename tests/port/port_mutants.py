#!/usr/bin/env python3
import argparse
import csv
import difflib
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "rtl" / "plane_buffer.sv"
PATCH = ROOT / "grade" / "rtl.patch"

# name, text in rtl/plane_buffer.sv, its replacement, and for a mutant that
# may change nothing at the pins, the reason
MUTANTS = [
    ("copies_8", "  localparam int COPIES = 16;", "  localparam int COPIES = 8;",
     "8 select copies of 32 data bits each choose exactly as 16 of 16 bits do"),
    ("slice_short", "  localparam int SLICE = 256 / COPIES;", "  localparam int SLICE = 256 / COPIES - 1;", ""),
    ("refill_valid_inverted", "  assign refill = !pln_valid || ready_rst || rst;",
     "  assign refill = pln_valid || ready_rst || rst;", ""),
    ("refill_without_ready_rst", "  assign refill = !pln_valid || ready_rst || rst;",
     "  assign refill = !pln_valid || rst;", ""),
    ("refill_without_rst", "  assign refill = !pln_valid || ready_rst || rst;",
     "  assign refill = !pln_valid || ready_rst;", ""),
    ("ready_taken_stuck_0", "    ready_taken <= {(COPIES + 1){pln_ready}};",
     "    ready_taken <= {(COPIES + 1){1'b0}};", ""),
    ("ready_taken_stuck_1", "    ready_taken <= {(COPIES + 1){pln_ready}};",
     "    ready_taken <= {(COPIES + 1){1'b1}};", ""),
    ("refill_taken_stuck_0", "    refill_taken <= {(COPIES + 1){refill}};",
     "    refill_taken <= {(COPIES + 1){1'b0}};", ""),
    ("refill_taken_stuck_1", "    refill_taken <= {(COPIES + 1){refill}};",
     "    refill_taken <= {(COPIES + 1){1'b1}};", ""),
    ("choose_and", "  assign choose = ready_taken | refill_taken;", "  assign choose = ready_taken & refill_taken;", ""),
    ("next_shown_reset_lost", "      next_shown <= 1'b0;\n      next_external_shown <= 1'b0;",
     "      next_shown <= load;\n      next_external_shown <= load && next_external;", ""),
    ("next_external_reset_lost", "      next_external_shown <= 1'b0;",
     "      next_external_shown <= load && next_external;", ""),
    ("next_shown_reset_value_1", "      next_shown <= 1'b0;", "      next_shown <= 1'b1;", ""),
    ("next_shown_inverted", "      next_shown <= load;", "      next_shown <= !load;", ""),
    ("next_external_without_load", "      next_external_shown <= load && next_external;",
     "      next_external_shown <= next_external;", ""),
    ("next_taken_stuck_0", "    next_taken <= load;", "    next_taken <= 1'b0;", ""),
    ("next_taken_stuck_1", "    next_taken <= load;", "    next_taken <= 1'b1;", ""),
    ("next_first_taken_inverted", "    next_first_taken <= next_first;", "    next_first_taken <= !next_first;", ""),
    ("held_valid_stuck_1", "    held_valid <= pln_valid;", "    held_valid <= 1'b1;",
     "held_valid is shown only while choose is 0, which needs refill_taken 0, that is pln_valid 1 in the "
     "cycle before, so it is then 1 either way"),
    ("held_external_stuck_0", "    held_external <= pln_external;", "    held_external <= 1'b0;", ""),
    ("next_data_load_without_taken",
     "  assign next_data_load = taken || (fifo_count == 2'd0 && arriving) || rst;",
     "  assign next_data_load = (fifo_count == 2'd0 && arriving) || rst;", ""),
    ("next_data_load_empty_inverted",
     "  assign next_data_load = taken || (fifo_count == 2'd0 && arriving) || rst;",
     "  assign next_data_load = taken || (fifo_count != 2'd0 && arriving) || rst;", ""),
    ("next_data_load_without_rst",
     "  assign next_data_load = taken || (fifo_count == 2'd0 && arriving) || rst;",
     "  assign next_data_load = taken || (fifo_count == 2'd0 && arriving);",
     "next_data_shown is loaded before any beat that it shows: a beat that arrives in an empty fifo, "
     "or a head that advances, opens the gate"),
    ("next_data_gate_always_open", "    .enable(next_data_load),\n    .test_enable(scan_en),",
     "    .enable(next_data_load),\n    .test_enable(1'b1),",
     "next_data_shown loaded in every cycle takes the same beat in every cycle in which the port can show it, "
     "as in the ungated trial port"),
    ("held_data_load_without_next_shown", "  assign held_data_load = (choose[COPIES] && next_shown) || rst;",
     "  assign held_data_load = choose[COPIES] || rst;",
     "an extra load comes only in a cycle with pln_valid 0, and the cycle after it chooses the next-beat "
     "register, so the extra value is replaced before it is shown"),
    ("held_data_load_without_choose", "  assign held_data_load = (choose[COPIES] && next_shown) || rst;",
     "  assign held_data_load = next_shown || rst;",
     "while choose is 0 the port shows the held register in every slice, so a load then takes held_data's "
     "own value"),
    ("held_data_load_without_rst", "  assign held_data_load = (choose[COPIES] && next_shown) || rst;",
     "  assign held_data_load = choose[COPIES] && next_shown;",
     "after a reset the held register is first shown in a cycle that follows one with pln_valid 1 from the "
     "next-beat register, which loaded it, so its value from before the reset is never shown"),
    ("held_data_from_next_register", "    held_data <= pln_data;", "    held_data <= next_data_shown;",
     "the held register loads only when the port chooses the next-beat register, so pln_data then is "
     "next_data_shown in every slice"),
    ("valid_select_swapped", "  assign pln_valid = choose[COPIES] ? next_shown : held_valid;",
     "  assign pln_valid = choose[COPIES] ? held_valid : next_shown;", ""),
    ("external_select_swapped", "  assign pln_external = choose[COPIES] ? next_external_shown : held_external;",
     "  assign pln_external = choose[COPIES] ? held_external : next_external_shown;", ""),
    ("data_select_swapped",
     "choose[copy] ? next_data_shown[SLICE*copy +: SLICE] : held_data[SLICE*copy +: SLICE];",
     "choose[copy] ? held_data[SLICE*copy +: SLICE] : next_data_shown[SLICE*copy +: SLICE];", ""),
    ("taken_or", "  assign taken = choose[COPIES] && next_taken;", "  assign taken = choose[COPIES] || next_taken;", ""),
    ("read_wrap_constant", "      if (kept_read == 2'(FIFO_DEPTH - 1)) begin",
     "      if (kept_read == 2'(FIFO_DEPTH - 2)) begin", ""),
    ("read_lap_kept", "        fifo_read_lap = !kept_read_lap;", "        fifo_read_lap = kept_read_lap;", ""),
    ("read_step_constant", "        fifo_read = kept_read + 2'd1;", "        fifo_read = kept_read + 2'd2;", ""),
    ("started_step_constant", "      started = kept_started + 7'(next_first_taken);",
     "      started = kept_started + 7'd1;", ""),
    ("kept_reset_lost", "    if (rst) begin\n      kept_read <= '0;", "    if (1'b0) begin\n      kept_read <= '0;", ""),
    ("kept_started_stuck", "      kept_started <= started;", "      kept_started <= kept_started;", ""),
]


def added_lines():
    """Lines that grade/rtl.patch adds to rtl/plane_buffer.sv, stripped."""
    lines = set()
    in_file = False
    for line in PATCH.read_text().splitlines():
        if line.startswith("+++ "):
            in_file = line.endswith("rtl/plane_buffer.sv")
        elif in_file and line.startswith("+"):
            lines.add(line[1:].strip())
    return lines


def make_mutant(text, old, new, added):
    if text.count(old) != 1:
        raise SystemExit(f"mutant text found {text.count(old)} times, not once: {old!r}")
    start = text.index(old)
    first = text.rfind("\n", 0, start) + 1
    last = text.find("\n", start + len(old))
    block = text[first:last]
    changed = [line[2:].strip() for line in difflib.ndiff(block.splitlines(), block.replace(old, new).splitlines())
               if line.startswith("- ")]
    outside = [line for line in changed if line not in added]
    if not changed or outside:
        raise SystemExit(f"mutant changes no line that the grade added: {old!r}")
    line_number = text[:text.index(old)].count("\n") + 1
    return text.replace(old, new), line_number


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode


def lockstep_figures(work):
    figures = {"mismatches": 0, "unknown": 0, "invalid_data": 0, "verdicts": 0}
    for log in sorted(Path(work).glob("seed*.log")):
        text = log.read_text()
        match = re.search(r"^lockstep: seed \d+, .* (\d+) mismatches, (\d+) unknown$", text, re.M)
        if match:
            figures["mismatches"] += int(match.group(1))
            figures["unknown"] += int(match.group(2))
        match = re.search(r"^lockstep: (\d+) cycles with pln_data different while pln_valid is 0$", text, re.M)
        if match:
            figures["invalid_data"] += int(match.group(1))
        figures["verdicts"] += len(re.findall(r"^LOCKSTEP (PASS|FAIL)$", text, re.M))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the mutants")
    parser.add_argument("--csv", required=True, help="table of results")
    parser.add_argument("--lockstep", required=True, help="command of the port lockstep")
    parser.add_argument("--proof", default="", help="command of the port proof, for the mutants that survive")
    parser.add_argument("--only", nargs="*", help="run these mutants only")
    args = parser.parse_args()

    text = SOURCE.read_text()
    added = added_lines()
    out = Path(args.out).resolve()
    rows = []
    caught = 0
    shown = 0
    selected = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]

    for name, old, new, why in selected:
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        mutant, line_number = make_mutant(text, old, new, added)
        (folder / "plane_buffer.sv").write_text(mutant)

        status = run(shlex.split(args.lockstep) + [f"PORT_LOCKSTEP_RTL={folder / 'plane_buffer.sv'}",
                                                   f"PORT_LOCKSTEP_WORK={folder / 'lockstep'}"],
                     folder / "lockstep.log")
        figures = lockstep_figures(folder / "lockstep")
        proof = "not run"
        if status != 0 and figures["mismatches"] + figures["unknown"] > 0:
            result = "caught"
            caught += 1
        elif status != 0:
            result = "lockstep error"
        else:
            result = "survived"
            if args.proof:
                proof_status = run(shlex.split(args.proof) + [f"PORT_PROOF_RTL={folder / 'plane_buffer.sv'}",
                                                              f"PORT_PROOF_WORK={folder / 'proof'}"],
                                   folder / "proof.log")
                verdict = re.search(r"^PORT PROOF (\w+)", (folder / "proof.log").read_text(), re.M)
                proof = verdict.group(1).lower() if verdict else "error"
                if proof_status == 0 and proof == "pass":
                    shown += 1
        rows.append({
            "mutant": name,
            "line": line_number,
            "change": " / ".join(line[2:].strip() for line in difflib.ndiff(old.splitlines(), new.splitlines())
                                  if line.startswith("+ ")),
            "lockstep": result,
            "mismatches": figures["mismatches"],
            "unknown": figures["unknown"],
            "data_while_invalid": figures["invalid_data"],
            "proof": proof,
            "why": why if result == "survived" and proof == "pass" else "",
        })
        print(f"{name}: {result}, {figures['mismatches']} mismatches, proof {proof}", flush=True)

    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    survivors = len(rows) - caught
    print(f"caught {caught} of {len(rows)}; {survivors} survived, {shown} of them shown equal at the pins by the proof")
    for row in rows:
        if row["lockstep"] == "survived" and row["proof"] == "pass":
            print(f"  {row['mutant']}: {row['why'] or 'no reason recorded'}")
        elif row["lockstep"] != "caught":
            print(f"  {row['mutant']}: MISSED ({row['lockstep']}, proof {row['proof']})")
    return 0 if caught + shown == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
