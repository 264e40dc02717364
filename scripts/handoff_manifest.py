"""Write the manifest of one level's hand-off set: each file, where it came from, and what it rests on."""

import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys

LEVEL_FOLDERS = {"drumfish_chan": "chan", "drumfish_top": "top"}
CORNERS = {"slow": "SS, 0.63 V, 100 C", "typical": "TT, 0.7 V, 25 C", "fast": "FF, 0.77 V, 0 C"}
MODES = {"func": "functional mode", "shift": "shift mode (scan shift at 100 MHz)"}

SDC_NOTE = (
    "The SDC files are plain SDC, one for each mode and corner. Each is written from the level's constraints on "
    "the routed netlist with the SPEF of its corner and the clock tree propagated, as the sign-off command reads "
    "them, so every port budget counts from the clock arrival at a named register (-reference_pin), the one "
    "nearest the mean arrival at that corner. The mode's case analysis is set outright, and the driving cells "
    "of the inputs are kept."
)

RESTS_ON = {
    "drumfish_chan": [
        "The SRAM (fakeram_256x64) has a typical view only. Its timing carries a 10% derate at every corner, so "
        "every arc through it is an estimate.",
        "The SRAM cells are empty in the GDS, because the kit's SRAM abstract comes without a layout.",
        "The timing views are written from the routed database on the SPEF of the set with the clock tree "
        "propagated, each with the libraries of its corner alone, from the functional constraints without their "
        "driving cells. Exceptions with -through or -to are not carried into the views, so the views can be "
        "tighter than the layout.",
        "The timing views' delay and clock tree arcs carry no on-chip variation, while their setup and hold arcs "
        "carry the 5% of the constraints. A user derates cell delays by 5% early and late, as the top's constraints "
        "do for the partitions, and then reads the level's own timing within a few ps (run handoff-1).",
        "Outputs that a tie cell holds carry their constant as the pin's function and have no arc.",
        "The .clocks files give the partition's phy_clk, rclk0 and rclk1 arrivals at its registers (count, mean, "
        "earliest and latest, ps), written with the timing view of the same corner. A tree that feeds partitions "
        "is balanced to them.",
        SDC_NOTE,
    ],
    "drumfish_top": [
        "Each of the eight partitions is read through the partition's abstract and its timing view of the same "
        "corner from the partition's set beside this one. The top's timing views therefore cover paths inside a "
        "partition only through the partition's arcs.",
        "The GDS merges the partition's routed GDS. The SRAM cells inside it are empty, because the kit's SRAM "
        "abstract comes without a layout.",
        "The SRAM (fakeram_256x64) has a typical view only, and every arc through it is an estimate.",
        "The timing views are written from the routed database on the SPEF of the set with the clock tree "
        "propagated, each with the libraries of its corner alone, from the functional constraints without their "
        "driving cells. The flow's own correction of the clock trunk to the partitions (a late derate on the "
        "trunk's cells and wires) is not applied, as at sign-off. Exceptions with -through or -to are not carried "
        "into the views, so the views can be tighter than the layout.",
        "The timing views' delay and clock tree arcs carry no on-chip variation, while their setup and hold arcs "
        "carry the 5% of the constraints. A user derates cell delays by 5% early and late, as the top's constraints "
        "do for the partitions, and then reads the level's own timing within a few ps (run handoff-1).",
        "Outputs held constant by a tie cell or by a partition's constant output carry the constant as the pin's "
        "function and have no arc.",
        SDC_NOTE,
        "The slice views (slice_dq, slice_strobe, slice_ca) are the project's own estimates, slow corner only, "
        "until the slice designers' views replace them.",
    ],
}


SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def sources(level, name, build, signoff_run=None, final=None, views=None, gds=None, sdc=None):
    """The file that a hand-off file is taken or written from, and how."""
    folder = LEVEL_FOLDERS[level]
    final = final or f"{build}/{folder}/final"
    views = views or f"{build}/chan/views"
    stem = name[len(level):] if name.startswith(level) else name
    if name.startswith("slice_"):
        return f"views/{name}", "the project's estimated slice view, copied"
    if stem == ".gds":
        return gds or f"{final}/final.gds", "copied from the final stage of the layout flow"
    if stem == ".v":
        return f"{final}/final.odb", "written from the final database without tap, fill and decoupling cells"
    if stem == ".lef":
        if level == "drumfish_chan":
            return f"{views}/{name}", "copied from the views that the top was built with"
        return f"{final}/final.odb", "abstract written from the final database"
    corner = stem.split("_")[-1].split(".")[0]
    if stem.endswith(".sdc"):
        mode = stem.split("_")[1]
        spef = f"{signoff_run}/parasitics/{SIGNOFF_CORNERS[corner]}.spef" if signoff_run else f"{final}/final.spef"
        return ((sdc or {}).get(mode, f"constraints/{folder}_{mode}.sdc"),
                f"{MODES[mode]} at {CORNERS[corner]}, written on the netlist of the set with {spef}")
    if stem.endswith(".lib"):
        spef = f"{signoff_run}/parasitics/{SIGNOFF_CORNERS[corner]}.spef" if signoff_run else f"{final}/final.spef"
        return f"{final}/final.odb", f"{CORNERS[corner]}, written from the final database with {spef}"
    if stem.endswith(".clocks"):
        return f"{final}/final.odb", f"{CORNERS[corner]}, register clock arrivals, written with the timing view"
    if stem.endswith(".spef"):
        if signoff_run:
            return (f"{signoff_run}/parasitics/{SIGNOFF_CORNERS[corner]}.spef",
                    f"{CORNERS[corner]}, the sign-off run's extraction of the final layout")
        return f"{final}/final.spef", f"{CORNERS[corner]}, the flow's extraction of the final database"
    raise ValueError(f"no source known for {name}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.rstrip()


def verify_run(run, layout):
    """A sign-off run folder whose report names the layout's DEF with the same checksum."""
    report = pathlib.Path(run) / "report.json"
    if not report.is_file():
        return f"{run} has no report.json"
    inputs = json.loads(report.read_text()).get("inputs", {})
    recorded = [checksum for path, checksum in inputs.items() if path.endswith(".def")]
    if not recorded:
        return f"{report} names no DEF among its inputs"
    if digest(layout) not in recorded:
        return f"{run} read another layout than {layout}"
    for corner in SIGNOFF_CORNERS.values():
        if not (pathlib.Path(run) / "parasitics" / f"{corner}.spef").is_file():
            return f"{run} has no parasitics/{corner}.spef"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verify-run")
    parser.add_argument("--def", dest="layout", type=pathlib.Path)
    parser.add_argument("--signoff-run")
    parser.add_argument("--level", choices=sorted(LEVEL_FOLDERS))
    parser.add_argument("--folder", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path)
    parser.add_argument("--logs", type=pathlib.Path, help="the set's own log folder")
    parser.add_argument("--final", help="the level's final layout folder, if not the build's own")
    parser.add_argument("--views", help="the partition's views folder, if not the build's own")
    parser.add_argument("--top-views", help="the partition's views that the top's layout was built with, if not --views")
    parser.add_argument("--gds", help="the level's GDS, if not its final layout's")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="the level's constraints of a mode, if not the release's")
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    arguments = parser.parse_args()

    if arguments.verify_run:
        problem = verify_run(arguments.verify_run, arguments.layout)
        if problem:
            print(f"MANIFEST FAIL sign-off run: {problem}")
            return 1
        print(f"MANIFEST PASS sign-off run {arguments.verify_run} read {arguments.layout}")
        return 0
    if not (arguments.level and arguments.folder and arguments.build and arguments.files):
        parser.error("--level, --folder, --build and the files are needed")

    constraints = dict(item.split("=", 1) for item in arguments.sdc)
    rows = []
    summaries = []
    missing = []
    for path in arguments.files:
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(str(path))
            continue
        source, how = sources(arguments.level, path.name, arguments.build, arguments.signoff_run, arguments.final,
                              arguments.views, arguments.gds, constraints)
        source_path = pathlib.Path(source)
        if not source_path.is_file():
            missing.append(source)
            continue
        stamp = datetime.datetime.fromtimestamp(source_path.stat().st_mtime, datetime.timezone.utc)
        rows.append((path.name, digest(path)[:16], source, stamp.strftime("%Y-%m-%d %H:%M UTC"), how))
        # Only the set's own log of the file counts, because the release's and the ECO's sets
        # write files of the same names from different databases.
        log = (arguments.logs or arguments.folder.parent / "logs") / f"{path.name}.log"
        if path.name.startswith(arguments.level) and log.is_file() and log.stat().st_mtime >= path.stat().st_mtime - 1:
            summaries.append(f"{path.name}: {log.read_text().rstrip().splitlines()[-1]}")
    if missing:
        print(f"MANIFEST FAIL {arguments.level}: missing or empty: {', '.join(missing)}")
        return 1

    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    checkout = [
        f"checkout   {git('describe', '--always', '--dirty')}, commit {git('rev-parse', 'HEAD')}",
        f"changes    {', '.join(changed) if changed else 'none'}",
    ]

    width = [max(len(row[column]) for row in rows + [("file", "sha256", "from", "source dated")]) for column in range(4)]
    lines = [
        f"{arguments.level} hand-off views",
        "",
        "This file is generated by scripts/handoff_manifest.py (make handoff). Do not edit it.",
        "",
        *checkout,
        "",
        "file".ljust(width[0]) + "  " + "sha256".ljust(width[1]) + "  " + "from".ljust(width[2]) + "  "
        + "source dated".ljust(width[3]) + "  how",
    ]
    for row in rows:
        lines.append("  ".join(value.ljust(width[column]) for column, value in enumerate(row[:4])) + "  " + row[4])

    if summaries:
        lines += ["", "Figures printed as the views were written:"]
        lines += [f"- {summary}" for summary in summaries]

    wires = "the top's own wires, without the partitions' insides" if arguments.level == "drumfish_top" else "its wires"
    if arguments.signoff_run:
        parasitics = (f"The SPEF of every corner is sign-off run {arguments.signoff_run}'s extraction of {wires}, and "
                      "that run read this layout. The kit has one set of extraction rules, so the three files hold "
                      "the same wires.")
        parasitics += " The timing views and the SDC files are written on it."
    else:
        parasitics = (f"The SPEF of every corner is the flow's own extraction of {wires}. The kit has one set of "
                      "extraction rules, so the three files hold the same wires. The sign-off command extracts "
                      "afresh from the same rules, and on its wires the top's arcs moved by "
                      "up to 140 ps in run handoff-1. With HANDOFF_CHAN_SIGNOFF and HANDOFF_TOP_SIGNOFF naming the "
                      "sign-off runs of these layouts, make handoff takes their extraction instead.")

    built = []
    if arguments.level == "drumfish_chan" and arguments.views:
        top_views = arguments.top_views or arguments.views
        built = [f"The top's layout was built with the partition's views in {top_views}, written on the flow's own "
                 "extraction, and its tree was balanced to their clock arrivals."]
        if top_views != arguments.views:
            built[0] += (f" The abstract here is a copy of the one in {arguments.views}, whose timing views, written "
                         "on the flow's own extraction of this layout, the top's sign-off run read.")
        else:
            built[0] += " The abstract here is a copy of that one."
        built[0] += " The timing views and clock arrivals here are written afresh on the SPEF of the set."

    lines += ["", "The set rests on the following."]
    for item in RESTS_ON[arguments.level] + [parasitics] + built:
        lines.append(f"- {item}")

    arguments.folder.mkdir(parents=True, exist_ok=True)
    (arguments.folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"MANIFEST PASS {arguments.level}: {len(rows)} files in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
