#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Each edit replaces text, or the match of a pattern, that must occur exactly once in the unit's RTL, so that a change of the RTL
# stops the rule instead of giving a copy without the mutant.
VALID_LOST = """
  // the reset of valid is lost in g_pair[3] alone, as drawn
  bit lost_reset;
  logic valid_kept;
  logic valid_lost;

  initial begin
    string path;
    path = $sformatf("%m");
    lost_reset = 1'b0;
    for (int i = 0; i + 9 <= path.len(); i++)
      if (path.substr(i, i + 8) == "g_pair[3]")
        lost_reset = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_kept <= 1'b0;
    end else if (bist_en) begin
      valid_kept <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_en) begin
      valid_lost <= cmd_valid;
    end
  end

  assign valid = lost_reset ? valid_lost : valid_kept;

  assign bist_enable = valid;"""

MUTANTS = {
    "locked": ("register_ring.sv", [
        ("      locked <= '0;\n", ""),
        ("      locked <= chan_locked;\n", ""),
        ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    locked <= chan_locked;\n  end\n\nendmodule"),
    ]),
    "previous_good": ("sync_separator.sv", [
        ("      previous_good <= '0;\n", ""),
        ("        previous_good[s3_chan] <= good;\n", ""),
        ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    if (s3_valid && accept) begin\n"
                       "      previous_good[s3_chan] <= good;\n    end\n  end\n\nendmodule"),
    ]),
    "bist_valid": ("bist_stage.sv", [
        ("      valid <= 1'b0;\n", ""),
        ("      valid <= cmd_valid;\n", ""),
        ("\n  assign bist_enable = valid;", VALID_LOST),
    ]),
    "header_accept": ("line_writer.sv", [
        ("      line_header <= '0;\n    end else if (accept && rs_first) begin",
         "      line_header <= '0;\n    end else if (!accept && rs_first) begin"),
    ]),
    # the previous_good mutant with lock_now taken without good, so that the value previous_good powers
    # up with reaches sep_lock at the first accepted edge; a proof of this copy must fail
    "previous_good_ungated": ("sync_separator.sv", [
        ("      previous_good <= '0;\n", ""),
        ("        previous_good[s3_chan] <= good;\n", ""),
        ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    if (s3_valid && accept) begin\n"
                       "      previous_good[s3_chan] <= good;\n    end\n  end\n\nendmodule"),
        ("accept & ~was_locked & good & previous_good[s3_chan];", "accept & ~was_locked & previous_good[s3_chan];"),
    ]),
    # header_accept by pattern: the first accept of the line_header enable is inverted, whatever terms
    # follow it, so that the rule also fits a line writer whose enables have changed since release 2.0
    "header_accept_any": ("line_writer.sv", [
        (re.compile(r"(line_header <= '0;\n\s*end else if \(\s*)accept\b"), r"\1!accept"),
    ]),
}

parser = argparse.ArgumentParser(description="write a copy of one RTL unit with a surviving mutant applied")
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("--rtl", required=True, help="folder of the RTL to copy")
parser.add_argument("--out", required=True, help="folder for the mutated unit")
args = parser.parse_args()

name, edits = MUTANTS[args.mutant]
text = (pathlib.Path(args.rtl) / name).read_text()
for old, new in edits:
    if isinstance(old, re.Pattern):
        text, count = old.subn(new, text)
        shown = old.pattern
    else:
        count = text.count(old)
        text = text.replace(old, new)
        shown = old.strip()
    if count != 1:
        sys.exit(f"{args.mutant}: {shown!r} occurs {count} times in {name}, once expected")

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / name).write_text(text)
print(f"{args.mutant}: {out / name}")
