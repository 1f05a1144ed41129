#!/usr/bin/env python3
"""Reads the report database of the strict antenna deck and judges it.

Usage: antenna_strict.py REPORT.lyrdb [--expect-fail]

The strict deck is the kit's antenna deck with its diode allowance limited to
diodes of more than 0.16 um2 on the net itself (flow/signoff.mk derives it at
run time). Every rule of the kit's antenna deck must be present in the report
(Ant.a to Ant.i, each metal and via layer from Metal1 to TopMetal2); a report
that lacks one, or that cannot be read, fails. Any marker fails.

With --expect-fail the roles are swapped, for the bad case: the report must
be complete and hold at least one marker of a metal or via ratio rule.
"""
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{r}_{m}" for m in METALS for r in "be"]
         + [f"Ant.{r}_{v}" for v in VIAS for r in "df"])


def main():
    args = sys.argv[1:]
    expect_fail = "--expect-fail" in args
    args = [a for a in args if a != "--expect-fail"]
    if len(args) != 1:
        print(__doc__)
        return 2
    try:
        root = ET.parse(args[0]).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL antenna-strict: report not read: {error}")
        return 1

    categories = [c.findtext("name") for c in root.iter("category")]
    missing = [r for r in RULES if r not in categories]
    if missing:
        print(f"FAIL antenna-strict: rules missing from the report: {' '.join(missing)}")
        return 1

    counts = {r: 0 for r in categories}
    where = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        if category not in counts:
            print(f"FAIL antenna-strict: marker of an unknown rule '{category}'")
            return 1
        counts[category] += 1
        values = [v.text for v in item.iter("value") if v.text]
        where.setdefault(category, []).extend(values[:1])

    total = sum(counts.values())
    for rule in categories:
        if counts[rule]:
            first = "; ".join(where.get(rule, [])[:3])
            print(f"  {rule}: {counts[rule]} markers, first at {first}")
    ratio_markers = sum(counts[r] for r in RULES if r[4] in "bdef")

    if expect_fail:
        if ratio_markers:
            print(f"PASS antenna-strict bad case: {ratio_markers} ratio markers, as it should")
            return 0
        print(f"FAIL antenna-strict bad case: no ratio marker in {len(categories)} rules")
        return 1
    if total:
        print(f"FAIL antenna-strict: {total} markers in {len(categories)} rules")
        return 1
    print(f"PASS antenna-strict: {len(categories)} rules, 0 markers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
