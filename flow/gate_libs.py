#!/usr/bin/env python3
"""Run-time copies of the kit's sequential libraries with the clock gates' open-gate arc condition removed."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from hold_paths import Failure, mend_clock_gates  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+", help="sequential Liberty files, each with clock gate cells")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        for path in args.libraries:
            copy, gates = mend_clock_gates(path, folder)
            if not gates:
                raise Failure(f"{path} has no clock gate arc to mend")
            print(f"{copy}: {gates} clock gates")
    except Failure as error:
        print(f"gate_libs: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
