#!/usr/bin/env python3
# Router settings of the placed netlist

import argparse
import json
import sys

# router2 keeps each net's search within its bounding box plus a margin, 3 tiles by default. A margin
# of 8 lets the nets of the crowded correlator and estimator columns detour around a congested square,
# and the routes fell about 10 % lower from the seventh iteration on (runs/full_run_c0f16a1.md). The
# weight of present congestion grows by 2 every iteration by default, and the routes used more wire on
# every iteration and turned upward after about twelve. Growing it by 0.5 delays the turn and takes the
# route lower (runs/full_run_049c7dd.md). nextpnr has no command-line option for either and reads them
# from the settings that the placed netlist carries.
SETTINGS = {
    "router2/bbMargin/x": "8",
    "router2/bbMargin/y": "8",
    "router2/currCongWeightMult": "0.5",
}


def main():
    parser = argparse.ArgumentParser(description="Add router2 settings to a placed nextpnr netlist.")
    parser.add_argument("placed", help="nextpnr --write output of the placement")
    parser.add_argument("output", help="netlist to route")
    arguments = parser.parse_args()

    print(f"route_settings: reading {arguments.placed}", flush=True)
    try:
        with open(arguments.placed) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"route_settings: FAIL: {error}")
        return 2

    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"route_settings: FAIL: expected the one placed top module, found {len(modules)}")
        return 2
    settings = next(iter(modules.values())).get("settings")
    if not isinstance(settings, dict) or "place" not in settings:
        print("route_settings: FAIL: the netlist carries no placement settings, so it is not placed")
        return 2

    settings.update(SETTINGS)
    with open(arguments.output, "w") as handle:
        json.dump(design, handle)
    for name, value in SETTINGS.items():
        print(f"route_settings: {name} = {value}")
    print(f"route_settings: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
