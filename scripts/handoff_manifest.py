import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def view_log_line(log_dir, corner):
    log = log_dir / f"views_{corner}.log"
    if not log.is_file():
        return None
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"VIEW DONE torino_acq (\S+) sram_paths (\d+)", line)
        if match and match.group(1) == corner:
            return int(match.group(2))
    return None


def regfile_summary(path):
    if not path.is_file():
        return None
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"(PASS|FAIL) regfile_report: (area .*)", line)
        if match:
            return f"{match.group(1)}: {match.group(2)}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--top-commit", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--tile-commit", required=True)
    parser.add_argument("--commit", required=True, help="checkout that wrote the derived views")
    parser.add_argument("--top-logs", type=Path, required=True)
    parser.add_argument("--tile-views", type=Path, help="the tile flow's own views, to compare with")
    args = parser.parse_args()

    top = (args.top_run, args.top_commit)
    tile = (args.tile_run, args.tile_commit)
    top_written = (args.top_run, args.commit)
    tile_written = (args.tile_run, args.commit)
    problems = []

    # EXPECTED FILES
    # Each row: file, level, corner, (run, commit), source, note
    rows = [
        ("torino_acq.gds", "top", "", top, "copy of 6_final.gds", "the tile's GDS is merged in"),
        ("torino_acq.lef", "top", "", top_written, "write_abstract_lef on 6_final.odb",
         "M1 to M7 obstructed over the die except the north-east keep-out; supply pins are the M7 straps"),
    ]

    for corner, label in CORNERS:
        sram_paths = view_log_line(args.top_logs, corner)
        if sram_paths is None:
            problems.append(f"no VIEW DONE line for the top at {corner} in {args.top_logs}")
            note = "unchecked: no result line in the view's log"
        elif sram_paths == 0:
            note = "func; no boundary path passes an SRAM, so no arc rests on the typical-only SRAM views"
        else:
            note = (f"estimate: func; {sram_paths} boundary paths pass an SRAM, "
                    "whose views are typical only")
        rows.append((f"torino_acq_{corner}.lib", "top", label, top_written,
                     f"write_timing_model on 6_final.odb with torino_acq_{corner}.spef and acq_tile_{corner}.lib",
                     note))

    for corner, label in CORNERS:
        note = "func; no SRAM in the tile"
        if args.tile_views:
            flow_view = args.tile_views / f"acq_tile_{corner}.lib"
            built = args.out / f"acq_tile_{corner}.lib"
            if flow_view.is_file() and built.is_file():
                same = flow_view.read_bytes() == built.read_bytes()
                note += "; equal to the tile flow's view" if same else "; differs from the tile flow's view"
        rows.append((f"acq_tile_{corner}.lib", "tile", label, tile_written,
                     f"flow/common/views.tcl on 6_final.odb with acq_tile_{corner}.spef", note))

    spef_note = ("one extraction with the platform's only rule set (rcx_patterns.rules) "
                 "serves SS, TT and FF, so the three files are equal")
    for level, name, run in (("top", "torino_acq", top_written), ("tile", "acq_tile", tile_written)):
        for corner, label in CORNERS:
            rows.append((f"{name}_{corner}.spef", level, label, run, "extract_parasitics on 6_final.odb",
                         spef_note))

    for level, name, run in (("top", "torino_acq", top), ("tile", "acq_tile", tile)):
        synth = "1_2_yosys.v"
        rows.append((f"{name}_synth.v", level, "", run, f"copy of {synth}", "synthesized, before scan"))
        rows.append((f"{name}_final.v", level, "", run, "copy of 6_final.v", "with scan chains and clock tree"))
        final_note = "func as the flow wrote it at the final stage, port delays resolved"
        if level == "top":
            final_note += "; test_mode and scan_en left free, as in the flow"
        rows.append((f"{name}_final.sdc", level, "", run, "copy of 6_final.sdc", final_note))
        for mode in ("func", "shift"):
            rows.append((f"{name}_{mode}.sdc", level, "", (run[0], args.commit),
                         f"copy of constraints/{name}/{mode}.sdc",
                         "sources the sign-off helper sdc.tcl, which is not part of the hand-off"))

    summary = regfile_summary(args.out / "acq_tile_regfile.txt")
    if summary is None:
        problems.append("acq_tile_regfile.txt has no result line")
        summary = "unchecked: no result line"
    rows.append(("acq_tile_regfile.txt", "tile", "SS, FF", tile_written,
                 "scripts/regfile_report.tcl on 6_final.odb", summary))

    # SIZES AND HASHES
    expected = {row[0] for row in rows}
    for path in sorted(args.out.iterdir()):
        if path.name != "MANIFEST" and path.name not in expected:
            problems.append(f"unexpected file {path.name}")

    with open(args.out / "MANIFEST", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "sha256", "level", "corner", "run", "commit", "source", "note"])
        for name, level, corner, (run, commit), source, note in rows:
            path = args.out / name
            if not path.is_file():
                problems.append(f"missing {name}")
                continue
            size = path.stat().st_size
            if size == 0:
                problems.append(f"empty {name}")
            writer.writerow([name, size, sha256(path), level, corner, run, commit, source, note])

    for problem in problems:
        print(f"HANDOFF FAIL: {problem}")
    if problems:
        return 1
    print(f"HANDOFF DONE: {len(rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
