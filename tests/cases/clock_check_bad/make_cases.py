#!/usr/bin/env python3
import importlib.util
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# The design is the flat timing case's, with one fault in the top.
spec = importlib.util.spec_from_file_location("flat_cases", HERE.parent / "flat_timing_bad" / "make_cases.py")
flat_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat_cases)


def main(out):
    flat_cases.main(out)
    flat_cases.write_run(Path(out) / "top_forwarded_from_root", flat_cases.top(forwarded_from_root=True))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUT")
    main(sys.argv[1])
