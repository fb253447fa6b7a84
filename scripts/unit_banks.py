#!/usr/bin/env python3
"""Writes copies of the package and of the ingest and response unit benches at one tracker bank count.

    unit_banks.py BANKS OUT_DIR [--rtl DIR] [--benches DIR]

The package copy has TRACK_BANKS set to BANKS. The bench copies declare every slot at the package's
SLOT_W, fold the slot to that width, take the bank from the low BANK_W bits and check every slot bit.
Each edit must match its text exactly once, so a changed bench stops the run here."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("banks", type=int)
parser.add_argument("out_dir", type=pathlib.Path)
parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
parser.add_argument("--benches", type=pathlib.Path, default=pathlib.Path("tb/unit"))
args = parser.parse_args()


def edit(text, name, old, new):
    found = text.count(old)
    if found != 1:
        sys.exit(f"unit_banks.py: {found} matches in {name} of:\n{old}\n(1 expected)")
    return text.replace(old, new)


# Package
package = args.rtl / "prq_pkg.sv"
text, found = re.subn(r"^(  localparam int TRACK_BANKS = )\d+;$", rf"\g<1>{args.banks};", package.read_text(),
                      flags=re.MULTILINE)
if found != 1:
    sys.exit(f"unit_banks.py: {found} TRACK_BANKS lines in {package}, 1 expected")
args.out_dir.mkdir(parents=True, exist_ok=True)
(args.out_dir / "prq_pkg.sv").write_text(text)

# Ingest bench
# Every slot bit is compared at stage 3, and the random streams and groups must drive each bit to 0 and 1.
name = "tb_ingest.sv"
text = (args.benches / name).read_text()
text = edit(text, name, "  logic [9:0]       trk_req_slot;\n", "  logic [SLOT_W-1:0] trk_req_slot;\n")
text = edit(text, name, "  int           admitted = 0;\n",
            "  int           admitted = 0;\n"
            "  logic [SLOT_W-1:0] slot_ones = '0;\n"
            "  logic [SLOT_W-1:0] slot_zeros = '0;\n")
text = edit(text, name, "        slot = track_slot(beat[96:88], beat[15:0]);\n",
            "        slot = track_slot(beat[96:88], beat[15:0], SLOT_W);\n")
text = edit(text, name, "req_pasid_present !== beat[102] || trk_req_slot !== slot[9:0])\n",
            "req_pasid_present !== beat[102] || trk_req_slot !== slot[SLOT_W-1:0] ||\n"
            "            slot >> SLOT_W != '0)\n")
text = edit(text, name, "          fail(\"request fields at stage 3\");\n",
            "          fail(\"request fields at stage 3\");\n"
            "        slot_ones  = slot_ones | trk_req_slot;\n"
            "        slot_zeros = slot_zeros | ~trk_req_slot;\n")
text = edit(text, name, "    if (errors == 0)\n      $display(\"tb_ingest: ",
            "    if (slot_ones != '1 || slot_zeros != '1)\n"
            "      fail($sformatf(\"slot bits that never toggled: %b\", ~(slot_ones & slot_zeros)));\n"
            "    else\n"
            "      $display(\"tb_ingest: slot of %0d bits at %0d banks, every bit seen at 0 and 1\", SLOT_W, TRACK_BANKS);\n"
            "    if (errors == 0)\n      $display(\"tb_ingest: ")
(args.out_dir / name).write_text(text)

# Response bench
# The side slot of every operation is compared with the bench's slot of its stream and group, and the flood
# and its responses keep to one bank at this count.
name = "tb_resp.sv"
text = (args.benches / name).read_text()
text = edit(text, name, "  import prq_pkg::*;\n",
            "  import prq_pkg::*;\n\n  localparam int BANK_W = track_bank_bits(TRACK_BANKS);\n")
for port in ("trk_req_slot", "drop_slot", "side_slot"):
    text = edit(text, name, f"  logic [9:0]        {port};\n", f"  logic [SLOT_W-1:0] {port};\n")
text = edit(text, name, "  function automatic logic [9:0] slot_of(", "  function automatic logic [SLOT_W-1:0] slot_of(")
text = edit(text, name, "    slot = track_slot(group, stream);\n    return slot[9:0];\n",
            "    slot = track_slot(group, stream, SLOT_W);\n    return slot[SLOT_W-1:0];\n")
text = edit(text, name, "side_slot[2:0] == trk_req_slot[2:0]), \"side slot offers a free bank\");\n",
            "side_slot[BANK_W-1:0] == trk_req_slot[BANK_W-1:0]), \"side slot offers a free bank\");\n"
            "    check(!side_valid || side_slot == slot_of(side_stream, side_group), \"side slot of its stream and group\");\n"
            "    if (side_valid)\n"
            "      side_top_seen[side_slot[SLOT_W-1]] = 1'b1;\n")
text = edit(text, name, "  logic [9:0]  slot;\n  int          flood_groups [$];\n",
            "  logic [SLOT_W-1:0] slot;\n  logic [1:0]  side_top_seen = '0;\n  int          flood_groups [$];\n")
text = edit(text, name, "if (slot_of(s4, 9'(g)) % 8 == slot % 8 && ",
            "if (slot_of(s4, 9'(g)) % TRACK_BANKS == slot % TRACK_BANKS && ")
text = edit(text, name, "request(s5, 9'd20 + 9'(8 * k), ", "request(s5, 9'd20 + 9'(TRACK_BANKS * k), ")
text = edit(text, name, "check(slot_of(s5, 9'd20 + 9'(8 * k)) % 8 == slot % 8, ",
            "check(slot_of(s5, 9'd20 + 9'(TRACK_BANKS * k)) % TRACK_BANKS == slot % TRACK_BANKS, ")
text = edit(text, name, "    wait_posted(s5, 9'd44);\n", "    wait_posted(s5, 9'd20 + 9'(3 * TRACK_BANKS));\n")
text = edit(text, name, "respond(7'd5, 9'd20 + 9'(8 * k), ", "respond(7'd5, 9'd20 + 9'(TRACK_BANKS * k), ")
text = edit(text, name, "    if (errors == 0)\n      $display(\"tb_resp: ",
            "    check(side_top_seen == 2'b11, $sformatf(\"slot bit %0d at 0 and 1 on the side slot\", SLOT_W - 1));\n"
            "    $display(\"tb_resp: slot of %0d bits at %0d banks\", SLOT_W, TRACK_BANKS);\n"
            "    if (errors == 0)\n      $display(\"tb_resp: ")
(args.out_dir / name).write_text(text)
