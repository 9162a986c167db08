# Deliberate test bug: two neighbouring flops of chain 3 trade places in the chain file, so that the
# file no longer follows the stitching of the layout.
import json
import pathlib

path = pathlib.Path("build/flow/scan_chains.json")
data = json.loads(path.read_text())
flops = next(chain for chain in data["chains"] if chain["index"] == 3)["flops"]
flops[10], flops[11] = flops[11], flops[10]
path.write_text(json.dumps(data))
