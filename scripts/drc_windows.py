#!/usr/bin/env python3
"""Windows covered by sign-off DRC runs of one level, over several seeds.

usage: drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...]

Each argument is the --out folder of a sign-off run that ran the drc check. A
window is told apart by its content (count, area and extent of its shapes on
every layer); the runs' notes give the die's number of windows.
"""
import json
import pathlib
import re
import sys

import klayout.db as db


def window_key(path):
    layout = layout_of(path)
    top = layout.top_cell()
    key = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        key.append((layout.get_info(index).to_s(), region.count(), region.area(),
                    box.left, box.bottom, box.right, box.top))
    if not key:
        raise SystemExit(f"{path}: no shapes")
    return tuple(sorted(key))


def layout_of(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def main(folders):
    if not folders:
        raise SystemExit(__doc__)
    covered = {}
    total = None
    failed = 0
    for folder in map(pathlib.Path, folders):
        try:
            report = json.loads((folder / "report.json").read_text())
        except (OSError, ValueError) as error:
            raise SystemExit(f"{folder}: report.json not read ({error})")
        drc = report["checks"].get("drc")
        if not isinstance(drc, dict):
            raise SystemExit(f"{folder}: no drc check in report.json")
        ran, of = None, None
        for note in drc.get("notes", []):
            match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
            if match:
                ran, of = int(match[1]), int(match[2])
        if ran is None:
            raise SystemExit(f"{folder}: no window count in the drc notes")
        if total not in (None, of):
            raise SystemExit(f"{folder}: {of} windows, other runs {total}")
        total = of
        boxes = [window_key(path) for path in sorted((folder / "drc").glob("window*.gds"))]
        if len(boxes) != ran or len(set(boxes)) != ran:
            raise SystemExit(f"{folder}: {len(set(boxes))} distinct window files, notes say {ran}")
        new = sum(1 for box in boxes if box not in covered)
        for box in boxes:
            covered.setdefault(box, folder.name)
        figures = drc.get("figures", {})
        markers = figures.get("drc_violations", {}).get("value")
        status = drc.get("status")
        if status != "pass":
            failed += 1
        print(f"{folder.name}: drc {status}, {markers} markers, {ran} windows, {new} not in an earlier run")
    print(f"windows covered: {len(covered)} of {total}")
    return 1 if failed or len(covered) > total else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
