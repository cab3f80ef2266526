import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

# sign-off check, its folder in the output, the files to copy and those that must be there
RESULTS = {
    "timing": ("slack", "timing", ["*/*/*.rpt", "*/*/sta.log"],
               [f"{mode}/{corner}/{kind}.rpt" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")
                for kind in ("setup", "hold")]),
    "ir": ("ir", "ir", ["*.log"], ["VDD.log", "VSS.log"]),
    "equiv": ("equiv", "equiv", ["*.log", "*.txt", "*.cases"], ["*.log"]),
}

# view, the stamp of the session that wrote it, and how
VIEWS = [
    ("mmu.gds", "gds", "copy of the finished layout"),
    ("mmu.lef", "abstract", "flow/handoff_abstract.tcl, write_abstract_lef -bloat_occupied_layers"),
    ("mmu.spef", "spef", "flow/handoff_spef.tcl, extract_parasitics"),
    ("mmu_ss.lib", "timing_ss", "flow/handoff.tcl, write_timing_model at SS on mmu.spef"),
    ("mmu_ff.lib", "timing_ff", "flow/handoff.tcl, write_timing_model at FF on mmu.spef"),
    ("mmu_ss_early.lib", "timing_ss_early",
     "flow/handoff.tcl with HANDOFF_EARLY, write_timing_model at SS on lowest pin capacitances, and scripts/early_view.py"),
    ("mmu_ff_early.lib", "timing_ff_early",
     "flow/handoff.tcl with HANDOFF_EARLY, write_timing_model at FF on lowest pin capacitances, and scripts/early_view.py"),
    ("mmu_shift_ss.lib", "timing_shift_ss", "flow/handoff.tcl with MODE=shift, write_timing_model at SS on mmu.spef"),
    ("mmu_shift_ff.lib", "timing_shift_ff", "flow/handoff.tcl with MODE=shift, write_timing_model at FF on mmu.spef"),
    ("mmu_shift_ss_early.lib", "timing_shift_ss_early",
     "flow/handoff.tcl with MODE=shift and HANDOFF_EARLY, write_timing_model at SS on lowest pin capacitances, and "
     "scripts/early_view.py"),
    ("mmu_shift_ff_early.lib", "timing_shift_ff_early",
     "flow/handoff.tcl with MODE=shift and HANDOFF_EARLY, write_timing_model at FF on lowest pin capacitances, and "
     "scripts/early_view.py"),
    ("mmu.v", "netlist", "flow/handoff_netlist.tcl, write_verilog -remove_cells"),
    ("mmu_lvs.v", "netlist", "flow/handoff_netlist.tcl, write_verilog -include_pwr_gnd"),
    ("mmu_func.sdc", "sdc_func",
     "flow/handoff_sdc.tcl and scripts/plain_sdc.py, constraints/mmu_func.sdc with its budgets against a reference pin"),
    ("mmu_shift.sdc", "sdc_shift",
     "flow/handoff_sdc.tcl and scripts/plain_sdc.py, constraints/mmu_shift.sdc with its budgets against a reference pin"),
    ("mmu_spares.csv", "spares", "flow/handoff_spares.tcl, every spare cell with its place and the drivers of its inputs"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def same_spef(first, second):
    if not first.is_file() or not second.is_file():
        return False
    with open(first, "rb") as one, open(second, "rb") as other:
        for left, right in zip(one, other):
            if left != right and not (left.startswith(b"*DATE") and right.startswith(b"*DATE")):
                return False
        return one.read(1) == b"" and other.read(1) == b""


def judged(inputs, path, suffix):
    # The input of that path, else the only one of its kind. None where sign-off recorded none of that kind, and an
    # empty hash where it recorded several others.
    if str(path) in inputs:
        return f"{path} {inputs[str(path)][:12]}", inputs[str(path)]
    candidates = [(key, value) for key, value in inputs.items() if key.endswith(suffix)]
    if len(candidates) == 1:
        key, value = candidates[0]
        return f"{key} {value[:12]}", value
    if not candidates:
        return f"no {suffix} file", None
    return f"{len(candidates)} {suffix} files, none of them {path}", ""


def stamp(path):
    return path.read_text().split()[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--database", required=True, type=Path)
    parser.add_argument("--layout", required=True, type=Path)
    parser.add_argument("--signoff", required=True, nargs="+", type=Path)
    args = parser.parse_args()

    errors = []
    database_hash = sha256(args.database)
    layout_hash = sha256(args.layout)

    # views, each with the database that its session read
    views = []
    for name, session, how in VIEWS:
        path = args.dir / name
        from_stamp = args.dir / "stamps" / f"{session}.from"
        if not path.is_file() or not from_stamp.is_file():
            errors.append(f"{name}: missing, or no record of the database it was written from")
            continue
        source = stamp(from_stamp)
        if source != database_hash:
            errors.append(f"{name}: written from database {source[:12]}, "
                          f"not from {args.database} ({database_hash[:12]})")
        entry = {"file": name, "sha256": sha256(path), "database_sha256": source, "written_by": how}
        if name == "mmu.gds":
            entry["layout"] = str(args.layout)
            entry["layout_sha256"] = layout_hash
            if sha256(path) != layout_hash:
                errors.append(f"mmu.gds differs from {args.layout}")
        views.append(entry)
    for name in ("mmu_func.sdc", "mmu_shift.sdc"):
        path = args.dir / name
        if path.is_file() and ("source " in path.read_text() or "$" in path.read_text().replace("$_", "")):
            errors.append(f"{name}: sources a file or uses a variable")

    # A result counts only from a sign-off run on the database that the views were written from.
    reports = []
    for folder in args.signoff:
        report_path = folder / "report.json"
        if not report_path.is_file():
            errors.append(f"{folder}: no report.json")
            continue
        report = json.loads(report_path.read_text())
        inputs = report.get("inputs", {})
        reports.append((folder, report, judged(inputs, args.database, ".odb"), judged(inputs, args.layout, ".gds")))

    results = {}
    results_dir = args.dir / "signoff"
    if results_dir.exists():
        shutil.rmtree(results_dir)
    for result, (check, subfolder, patterns, required) in RESULTS.items():
        source = next(((folder, report, database, layout) for folder, report, database, layout in reports
                       if check in report.get("checks", {})), None)
        if source is None:
            errors.append(f"{result}: no sign-off output in {' '.join(map(str, args.signoff))} ran the check {check}")
            continue
        folder, report, (database_name, database_judged), (layout_name, layout_judged) = source
        if database_judged != database_hash:
            errors.append(f"{result}: {folder} judged {database_name}, not {args.database} ({database_hash[:12]})")
            continue
        if layout_judged is not None and layout_judged != layout_hash:
            errors.append(f"{result}: {folder} judged {layout_name}, not {args.layout} ({layout_hash[:12]})")
            continue
        target = results_dir / result
        target.mkdir(parents=True)
        shutil.copy2(folder / "report.json", target / "report.json")
        copied = []
        for pattern in patterns:
            for path in sorted((folder / subfolder).glob(pattern)):
                relative = path.relative_to(folder / subfolder)
                (target / relative).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(path, target / relative)
                copied.append(str(relative))
        for pattern in required:
            if not list((folder / subfolder).glob(pattern)):
                errors.append(f"{result}: {folder / subfolder} has no {pattern}")
        checked = report["checks"][check]
        if checked.get("status") not in ("pass", "fail", "open"):
            errors.append(f"{result}: {check} in {folder} is {checked.get('status')}")
        results[result] = {
            "signoff": str(folder),
            "verdict": report.get("verdict"),
            "check": check,
            "status": checked.get("status"),
            "items": [f"{item['status']} {item['name']}: {item['text']}" for item in checked.get("items", [])],
            "files": copied,
        }

    # mmu.spef against sign-off's extraction, which must also be one for every corner
    parasitics = {}
    source = next(((folder, database) for folder, report, database, layout in reports
                   if "parasitics" in report.get("checks", {})), None)
    if source is None:
        errors.append("parasitics: no sign-off output ran the check parasitics")
    elif source[1][1] != database_hash:
        errors.append(f"parasitics: {source[0]} judged another database than {args.database}")
    else:
        folder = source[0] / "parasitics"
        corners = sorted(path.stem for path in folder.glob("*.spef"))
        if not corners:
            errors.append(f"parasitics: no SPEF in {folder}")
        equal = [corner for corner in corners if same_spef(args.dir / "mmu.spef", folder / f"{corner}.spef")]
        for corner in sorted(set(corners) - set(equal)):
            errors.append(f"parasitics: mmu.spef differs from {folder / corner}.spef (where sign-off's extraction "
                          "differs by corner, a SPEF a corner is needed)")
        parasitics = {"signoff": str(folder), "equal_to": equal}

    manifest = {
        "revision": args.revision,
        "database": str(args.database),
        "database_sha256": database_hash,
        "layout": str(args.layout),
        "layout_sha256": layout_hash,
        "views": views,
        "results": results,
        "parasitics": parasitics,
        "errors": errors,
    }
    done = args.dir / "manifest.json"
    undone = args.dir / "manifest.incomplete.json"
    for path in (done, undone):
        path.unlink(missing_ok=True)
    (undone if errors else done).write_text(json.dumps(manifest, indent=1) + "\n")

    for result, entry in results.items():
        print(f"handoff: {result}: {entry['check']} {entry['status']} in {entry['signoff']} ({entry['verdict']})")
    if parasitics.get("equal_to"):
        print(f"handoff: mmu.spef equals {' '.join(parasitics['equal_to'])}.spef of {parasitics['signoff']}")
    for error in errors:
        print(f"handoff: error: {error}")
    if errors:
        print(f"handoff: {len(errors)} errors, manifest left as {undone}")
        return 1
    verdicts = {entry["verdict"] for entry in results.values()}
    if verdicts != {"PASS"}:
        print(f"handoff: sign-off verdict {' '.join(sorted(verdicts))}: views for trial integration only")
    print(f"handoff: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
