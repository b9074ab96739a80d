#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutate.py   Mutant copies of frozen RTL for the unit proofs
# ----------------------------------------------------------------------

import argparse
import pathlib
import sys

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# Each edit gives the text to replace, the line of the mutant draw at which
# that text must begin (None for the module name) and the new text. A copy
# is written only when every edit matches exactly once at its line, so a
# line that has moved stops the run instead of giving a copy of the design.
MUTANTS = {
    "jma_regs_m95": ("jma_regs.sv", [
        ("module jma_regs #(\n", None, "module jma_regs_m95 #(\n"),
        ("      if (cap_done) begin\n"
         "        status_buffer <= cap_done_buffer;\n"
         "        status_seq    <= cap_done_seq;\n"
         "      end\n",
         237,
         "      status_buffer <= cap_done_buffer;\n"
         "      if (cap_done) begin\n"
         "        status_seq    <= cap_done_seq;\n"
         "      end\n"),
    ]),
    "jma_summary_m99": ("jma_summary.sv", [
        ("module jma_summary\n", None, "module jma_summary_m99\n"),
        ("      stats_ready_q <= (bin_valid & bin_last) | (stats_ready_q & ~summary_start);\n",
         163,
         "      stats_ready_q <= (bin_valid & bin_last) | (stats_ready_q & 1'b1);\n"),
    ]),
    "jma_summary_m110": ("jma_summary.sv", [
        ("module jma_summary\n", None, "module jma_summary_m110\n"),
        ("      stats_ready_q <= (bin_valid & bin_last) | (stats_ready_q & ~summary_start);\n",
         163,
         "      stats_ready_q <= (bin_valid & bin_last) | 1'b1;\n"),
    ]),
}


def apply(text, old, line, new):
    count = text.count(old)
    if count != 1:
        return None, f"found {count} times"
    found = text[:text.index(old)].count("\n") + 1
    if line is not None and found != line:
        return None, f"found at line {found}, not {line}"
    return text.replace(old, new), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for name, (source, edits) in MUTANTS.items():
        text = (args.rtl / source).read_text()
        for old, line, new in edits:
            text, error = apply(text, old, line, new)
            if error:
                first = old.splitlines()[0].strip()
                print(f"{name}: '{first}' in {source} {error}", file=sys.stderr)
                failed = True
                break
        else:
            (args.out / f"{name}.sv").write_text(text)
            print(f"{name}: {len(edits)} edits of {source}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
