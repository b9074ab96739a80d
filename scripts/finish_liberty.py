#!/usr/bin/env python3
# ----------------------------------------------------------------------
# finish_liberty.py   Header of a written timing model
# ----------------------------------------------------------------------
import argparse
import sys

HEADER = """/* ----------------------------------------------------------------------
   {name}   {model} at {corner}, written by make {target}
   ---------------------------------------------------------------------- */
"""

MODELS = {"func": ("Timing model", "views"), "shift": ("Shift-mode timing model", "views-shift")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the model as the writer gave it")
    parser.add_argument("--corner", required=True, help="SS, TT or FF")
    parser.add_argument("--mode", default="func", choices=sorted(MODELS))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        lines = handle.readlines()

    # The writer's own comment lines ahead of the library group go
    start = next(index for index, line in enumerate(lines) if line.startswith("library"))
    name = args.output.rsplit("/", 1)[-1]
    with open(args.output, "w") as handle:
        model, target = MODELS[args.mode]
        handle.write(HEADER.format(name=name, model=model, corner=args.corner, target=target))
        handle.writelines(lines[start:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
