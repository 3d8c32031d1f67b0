"""Design description of a speed grade"""

import json
import sys


def main():
    design_file, core_period_ns = sys.argv[1], float(sys.argv[2])
    with open(design_file) as source:
        design = json.load(source)

    # Set the core clock and the AXI clock, which is the core clock divided by two
    periods = {"clk": core_period_ns, "axi_clk": 2 * core_period_ns}
    found = set()
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]
            found.add(clock["port"])
    if found != set(periods):
        sys.exit(f"grade design: {design_file} lacks the clocks {sorted(set(periods) - found)}")

    json.dump(design, sys.stdout, indent=2)
    print()
    print(f"grade design: clk {core_period_ns} ns, axi_clk {2 * core_period_ns} ns", file=sys.stderr)


if __name__ == "__main__":
    main()
