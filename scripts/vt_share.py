#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# SLVT share of standard cells at each level
# ============================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SLVT_LIMIT = 35.0
LEVELS = ("fec_slice", "fec_stats", "dunite_fec")
PARTITIONS = ("fec_slice", "fec_stats")

# Filler, decap and tap cells have no logic and count in no share.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def read_components(path):
    text = Path(path).read_text()
    found = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise SystemExit(f"FAIL slvt share: {path} has no COMPONENTS section")
    return COMPONENT.findall(found.group(1))


def count(components):
    """Standard cells by flavor, and the partitions placed"""
    flavors = {"R": 0, "L": 0, "SL": 0}
    partitions = {}
    unknown = set()
    for _, master in components:
        if master in PARTITIONS:
            partitions[master] = partitions.get(master, 0) + 1
            continue
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            flavors[flavor.group(1)] += 1
        else:
            unknown.add(master)
    if unknown:
        raise SystemExit(f"FAIL slvt share: cells of no known flavor, such as {sorted(unknown)[:5]}")
    return flavors, partitions


def share(flavors):
    cells = sum(flavors.values())
    return cells, 100.0 * flavors["SL"] / cells if cells else 0.0


def check(build, stage):
    results = []
    counts = {}
    for level in LEVELS:
        path = build / level / f"{stage}.def"
        if not path.exists():
            results.append((False, f"{level}: {path} is missing"))
            continue
        counts[level] = count(read_components(path))
        cells, percent = share(counts[level][0])
        results.append((cells > 0 and percent <= SLVT_LIMIT,
                        f"{level}: {counts[level][0]['SL']} of {cells} cells SLVT ({percent:.1f}%), limit {SLVT_LIMIT:.0f}%"))

    # The whole block counts each placed copy of a partition.
    if len(counts) == len(LEVELS):
        total = dict(counts["dunite_fec"][0])
        for partition, copies in counts["dunite_fec"][1].items():
            for flavor, number in counts[partition][0].items():
                total[flavor] += copies * number
        cells, percent = share(total)
        copies = ", ".join(f"{number} x {name}" for name, number in sorted(counts["dunite_fec"][1].items()))
        results.append((percent <= SLVT_LIMIT,
                        f"block: {total['SL']} of {cells} cells SLVT ({percent:.1f}%) with {copies}, limit {SLVT_LIMIT:.0f}%"))
    return results


def run(build, stage):
    results = check(build, stage)
    for ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} slvt share {stage} {detail}")
    return all(ok for ok, _ in results)


# ============================================================================
# Self-test
# ============================================================================

# fec_slice with 36% of its standard cells made SLVT must fail at its own
# level, and with all of them SLVT for the whole block too.
def self_test(build, stage):
    source = build / "fec_slice" / f"{stage}.def"
    if not source.exists():
        print(f"FAIL self-test slvt share: {source} is missing")
        return False
    text = source.read_text()
    cells = sum(count(read_components(source))[0].values())
    head, section, tail = re.split(r"(^COMPONENTS \d+ ;\n.*?^END COMPONENTS)", text, flags=re.S | re.M)

    def swapped_def(target):
        swapped = 0

        def to_slvt(match):
            nonlocal swapped
            master = match.group(2)
            if swapped >= target or PHYSICAL.match(master) or not master.endswith("_ASAP7_75t_R"):
                return match.group(0)
            swapped += 1
            return match.group(1) + master[:-1] + "SL"

        return head + re.sub(r"^(\s*-\s+\S+\s+)(\S+)", to_slvt, section, flags=re.M) + tail, swapped

    cases = [
        ("fec_slice:", int(cells * (SLVT_LIMIT + 1.0) / 100.0) + 1),
        ("block:", cells),
    ]
    caught_all = True
    for expected, target in cases:
        changed, swapped = swapped_def(target)
        with tempfile.TemporaryDirectory() as temporary:
            bad = Path(temporary)
            for level in LEVELS:
                (bad / level).mkdir()
                origin = build / level / f"{stage}.def"
                if level == "fec_slice":
                    (bad / level / f"{stage}.def").write_text(changed)
                elif origin.exists():
                    (bad / level / f"{stage}.def").symlink_to(origin.resolve())
            failed = [detail for ok, detail in check(bad, stage) if not ok]
        caught = any(detail.startswith(expected) for detail in failed)
        caught_all &= caught
        print(f"{'PASS' if caught else 'FAIL'} self-test slvt share {stage}, {swapped} of {cells} fec_slice cells "
              f"made SLVT: {'caught at ' + expected.rstrip(':') if caught else 'not caught'}")
    return caught_all


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of standard cells at each level.")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--stage", choices=("place", "final"), default="final",
                        help="read LEVEL/place.def or LEVEL/final.def")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    passed = self_test(arguments.build, arguments.stage) if arguments.self_test else run(arguments.build, arguments.stage)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
