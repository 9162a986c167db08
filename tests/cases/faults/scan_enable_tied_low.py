# Deliberate test bug: the scan enable of one rasterizer port register in the final netlist is tied
# low, as if an edit had lost its connection. The flop then loads the unknown rast_depth input in
# shift. Its chain still traces through SI, so only the shift simulation can see the fault.
import pathlib
import re

FLOP = r"\u_input/r0_depth[0]$_DFFE_PP_"

path = pathlib.Path("build/flow/final/zrop.v")
text = path.read_text()
flop = re.compile(rf"(^\s*SDFHx\d+_ASAP7_75t_\w+ {re.escape(FLOP)} [^;]*?\.SE\()([^)]+)(\))", re.M)
text, count = flop.subn(r"\g<1>1'b0\3", text, count=1)
if count != 1:
    raise SystemExit(f"{path} has no scan flop {FLOP} with a scan enable")
path.write_text(text)
