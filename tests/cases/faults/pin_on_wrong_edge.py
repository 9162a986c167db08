# Deliberate test bug: rast_valid is moved from the west edge of the placed DEF to the same height on
# the east edge, where the floorplan check must find a rasterizer pin on the wrong side.
import pathlib
import re

path = pathlib.Path("build/flow/zrop.def")
text = path.read_text()
width = int(re.search(r"^DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text, re.M).group(1))
pin = re.compile(r"(- rast_valid \+ NET rast_valid .*?\+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))", re.S)
text, count = pin.subn(lambda match: f"{match.group(1)}{width - int(match.group(2))}{match.group(3)}", text, count=1)
if count != 1:
    raise SystemExit(f"{path} has no placed rast_valid pin")
path.write_text(text)
