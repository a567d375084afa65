#!/usr/bin/env python3
import json
import sys

NET = "clk_ref40"
STRENGTH_LOCKED = "5"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reference_routes_kept.py ROUTES ROUTED_JSON")
    try:
        with open(sys.argv[1]) as routes:
            listed = {line.strip() for line in routes if "->" in line and not line.startswith("#")}
        with open(sys.argv[2]) as routed:
            design = json.load(routed)
        (top,) = [module for module in design["modules"].values()
                  if module.get("attributes", {}).get("top", "0").lstrip("0")]
        fields = top["netnames"][NET]["attributes"]["ROUTING"].split(";")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL kept pips cannot be read: {error!r}")
        return 2
    if not listed or len(fields) % 3:
        print(f"FAIL kept pips: {len(listed)} listed pips, {len(fields)} routing fields")
        return 2

    strength = {fields[position + 1]: fields[position + 2] for position in range(0, len(fields), 3)}
    missing = sorted(pip for pip in listed if pip not in strength)
    loose = sorted(pip for pip in listed if pip in strength and strength[pip] != STRENGTH_LOCKED)
    for pip in missing:
        print(f"FAIL {pip} is not in the routing of {NET}")
    for pip in loose:
        print(f"FAIL {pip} is routed with strength {strength[pip]}, not locked")
    kept = len(listed) - len(missing) - len(loose)
    print(f"{'ok  ' if kept == len(listed) else 'FAIL'} {kept} of {len(listed)} listed pips routed locked, "
          f"{sum(1 for pip in strength if pip)} pips in the routing of {NET}")
    return 0 if kept == len(listed) else 1


sys.exit(main())
