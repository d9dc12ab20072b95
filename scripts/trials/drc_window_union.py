# -----------------------------------------------------------------------------
# drc_window_union.py  Windows covered by several DRC draws
# -----------------------------------------------------------------------------
# Each argument is a sign-off output folder whose drc/ holds the window
# clips of one draw, or a JSON list of windows that an earlier call wrote
# for such a folder. A folder's list is written beside it as windows.json,
# so the clips can be deleted afterwards. Run with $PYTHON_EXE (klayout).
import glob
import json
import os
import sys

import klayout.db as db

# The die of 370.656 x 247.320 um in the deck's 950 windows, 38 by 25
DIE_WIDTH = 370.656
DIE_HEIGHT = 247.320
COLUMNS = 38
ROWS = 25

# Via layers V1 to V6 of the platform's layer map, which lie inside a clip.
# Wells, rails and the outline reach past it.
VIA_LAYERS = {21, 25, 35, 45, 55, 65}


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.top_cells()[0]
    box = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            box += cell.bbox_per_layer(index)
    if box.empty():
        sys.exit(f"drc_window_union: no via in {path}")
    box = box.to_dtype(layout.dbu)
    column = int((box.left + box.right) / 2 // (DIE_WIDTH / COLUMNS))
    row = int((box.bottom + box.top) / 2 // (DIE_HEIGHT / ROWS))
    return column, row


def draw_windows(source):
    if source.endswith(".json"):
        return {tuple(window) for window in json.load(open(source))}
    cached = os.path.join(source, "windows.json")
    clips = glob.glob(os.path.join(source, "drc", "window*.gds"))
    if not clips and os.path.exists(cached):
        return draw_windows(cached)
    if not clips:
        sys.exit(f"drc_window_union: no window clips in {source}/drc")
    windows = {window_of(path) for path in clips}
    if len(windows) != len(clips):
        sys.exit(f"drc_window_union: {len(clips)} clips in {source} give {len(windows)} windows")
    json.dump(sorted(windows), open(cached, "w"))
    return windows


if len(sys.argv) < 2:
    sys.exit("usage: drc_window_union.py FOLDER_OR_JSON ...")
covered = set()
for source in sys.argv[1:]:
    windows = draw_windows(source)
    new = len(windows - covered)
    covered |= windows
    print(f"{source}: {len(windows)} windows, {new} new, {len(covered)} of {COLUMNS * ROWS} covered")
