#!/usr/bin/env python3
import json
import sys


def crossing(entry):
    return entry["from"] != entry["to"] and "<async>" not in (entry["from"], entry["to"])


def no_section(report):
    del report["critical_paths"]


def bad_edge(report):
    report["critical_paths"] = [dict(entry, **{"from": "rising " + entry["from"]})
                                for entry in report["critical_paths"] if crossing(entry)]


def no_delay(report):
    for entry in report["critical_paths"]:
        for step in entry["path"]:
            del step["delay"]


def text_delay(report):
    for entry in report["critical_paths"]:
        entry["path"][0]["delay"] = "fast"


def no_crossings(report):
    report["critical_paths"] = [entry for entry in report["critical_paths"] if entry["from"] == entry["to"]]


# The clk120 to clk80 path, moved onto the falling SCLK edge with a total
# delay of the given ns.
def falling_sclk(report, delay):
    paths = [entry for entry in report["critical_paths"] if crossing(entry)]
    entry = next(entry for entry in paths if entry["from"].endswith("clk120") and entry["to"].endswith("clk80"))
    entry["to"] = "negedge $glbnet$sclk_left"
    entry["path"][0]["delay"] += delay - sum(step["delay"] for step in entry["path"])
    report["critical_paths"] = [entry]


MUTATIONS = {
    "falling-late": lambda report: falling_sclk(report, 3.5),
    "falling-early": lambda report: falling_sclk(report, 1.0),
    "no-section": no_section,
    "bad-edge": bad_edge,
    "no-delay": no_delay,
    "text-delay": text_delay,
    "no-crossings": no_crossings,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTATIONS:
        print(f"usage: mutate_report.py {{{','.join(MUTATIONS)}}} REPORT.json OUT.json", file=sys.stderr)
        return 2
    kind, source, destination = sys.argv[1:]
    with open(source) as report_file:
        report = json.load(report_file)
    MUTATIONS[kind](report)
    with open(destination, "w") as out_file:
        json.dump(report, out_file, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
