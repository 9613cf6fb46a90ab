import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    import pya as db

die_layer = (235, 0)
seam_margin_um = 5.0


def fail(message):
    print(f"pair_drc: {message}")
    print("pair_drc: FAIL")
    sys.exit(1)


def require(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def lef_size(path):
    text = open(path).read()
    match = re.search(r"MACRO\s+sgs\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{path} gives no SIZE for sgs")
    return float(match.group(1)), float(match.group(2))


# the window is flattened, so that every marker lies in its own coordinates
# and the same error gives the same marker in every window
def write_window(layout, top, path, window):
    clipped = layout.clip(top.cell_index(), window)
    layout.flatten(clipped, -1, True)
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(path, options)


def markers(path):
    if not os.path.isfile(path):
        fail(f"the deck wrote no report {path}")
    found = {}
    for item in ElementTree.parse(path).getroot().iter("item"):
        rule = item.findtext("category").strip("' ") or "unnamed"
        values = {value.text for value in item.iter("value")}
        found.setdefault(rule, set()).update(values)
    return found


gds_path = require(os.environ["PAIR_GDS"])
lef_path = require(os.environ["PAIR_LEF"])
# the deck resolves a relative report path from its own folder, which is the
# work folder itself, so every path handed to it is absolute
work = os.path.abspath(os.environ["PAIR_WORK"])
threads = int(os.environ.get("PAIR_THREADS", "2"))
deck_path = require(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/drc/asap7.lydrc"))
os.makedirs(work, exist_ok=True)

# block and die outline
layout = db.Layout()
layout.read(gds_path)
if len(layout.top_cells()) != 1:
    fail(f"{gds_path} has {len(layout.top_cells())} top cells")
block = layout.top_cell()
die_index = layout.find_layer(*die_layer)
if die_index is None:
    fail(f"{gds_path} has no die area on {die_layer[0]}/{die_layer[1]}")
die = db.Region(block.begin_shapes_rec(die_index)).bbox()
width_um, height_um = lef_size(lef_path)
dbu = layout.dbu
if abs(die.width() * dbu - width_um) > dbu or abs(die.height() * dbu - height_um) > dbu:
    fail(f"die {die.width() * dbu} x {die.height() * dbu} um in the GDS, {width_um} x {height_um} um in the LEF")
if die.left != 0 or die.bottom != 0:
    fail(f"die area does not start at the origin: {die}")
print(f"pair_drc: die {width_um} x {height_um} um, copies abutted at x = {width_um} um")

# east copy placed with its west edge on the west copy's east edge
pair = layout.create_cell("sgs_pair")
pair.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
pair.insert(db.CellInstArray(block.cell_index(), db.Trans(die.width(), 0)))
options = db.SaveLayoutOptions()
options.add_cell(pair.cell_index())
layout.write(os.path.join(work, "sgs_pair.gds"), options)

# the seam, and each copy alone in the same window
west = layout.create_cell("sgs_west")
west.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
east = layout.create_cell("sgs_east")
east.insert(db.CellInstArray(block.cell_index(), db.Trans(die.width(), 0)))
margin = int(round(seam_margin_um / dbu))
window = db.Box(die.width() - margin, die.bottom - margin, die.width() + margin, die.top + margin)
windows = {"pair": pair, "west": west, "east": east}
for name, cell in windows.items():
    write_window(layout, cell, os.path.join(work, f"seam_{name}.gds"), window)

# the platform deck, held to the thread budget
deck = open(deck_path).read()
deck = re.sub(r"threads\(\d+\)", f"threads({threads})", deck)
local_deck = os.path.join(work, "asap7.lydrc")
open(local_deck, "w").write(deck)

results = {}
for name in windows:
    report = os.path.join(work, f"seam_{name}.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(
        ["klayout", "-b", "-r", local_deck,
         "-rd", f"in_gds={os.path.join(work, f'seam_{name}.gds')}",
         "-rd", f"report_file={report}"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(work, f"seam_{name}.log"), "w").write(run.stdout)
    if run.returncode != 0:
        fail(f"the deck stopped on the {name} window (exit {run.returncode})")
    results[name] = markers(report)

# a marker of the pair that neither copy has alone comes from the seam
new = {}
for rule, values in results["pair"].items():
    alone = results["west"].get(rule, set()) | results["east"].get(rule, set())
    if values - alone:
        new[rule] = values - alone
for name in windows:
    count = sum(len(values) for values in results[name].values())
    rules = ", ".join(f"{rule} {len(values)}" for rule, values in sorted(results[name].items()))
    print(f"pair_drc: {name} window, {count} markers{': ' + rules if rules else ''}")
for rule, values in sorted(new.items()):
    for value in sorted(values)[:5]:
        print(f"pair_drc: seam {rule} at {value}")
seam_count = sum(len(values) for values in new.values())
print(f"pair_drc: {seam_count} markers at the seam in a window of {2 * seam_margin_um} um")
print(f"pair_drc: {'FAIL' if seam_count else 'PASS'}")
sys.exit(1 if seam_count else 0)
