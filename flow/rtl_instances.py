#!/usr/bin/env python3
"""Print the instance paths of the given modules in the RTL hierarchy, as patterns of flat names."""

import argparse
import pathlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "logic", "wire", "reg", "assign", "always",
            "always_ff", "always_comb", "always_latch", "if", "else", "for", "case", "begin", "end",
            "generate", "endgenerate", "localparam", "parameter", "genvar", "typedef", "function", "task"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# Every module is in a file of its own name. A generate block adds its label to the path, with * for
# the index of a loop.
def instances(text, modules):
    """(module, instance, generate labels) of each instantiation of a known module."""
    found = []
    scopes = []
    token = re.compile(r"\bbegin\b(\s*:\s*(\w+))?|\bend\b|\b(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*(\[[^\]]*\])?\s*\(", re.S)
    for match in token.finditer(text):
        if match.group(0).startswith("begin"):
            scopes.append(match.group(2))
        elif match.group(0) == "end":
            if scopes:
                scopes.pop()
        elif match.group(3) in modules and match.group(5) not in KEYWORDS:
            found.append((match.group(3), match.group(5), [label for label in scopes if label]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("modules", nargs="+", help="modules whose instances are printed")
    args = parser.parse_args()

    sources = {path.stem: strip_comments(path.read_text()) for path in pathlib.Path(args.rtl).glob("*.sv")}
    if args.top not in sources:
        sys.exit(f"rtl_instances.py: no {args.top}.sv in {args.rtl}")
    children = {name: instances(text, sources) for name, text in sources.items()}

    paths = []
    pending = [(args.top, "")]
    while pending:
        module, prefix = pending.pop()
        for child, instance, labels in children[module]:
            path = prefix + "".join(f"{label}*." for label in labels) + instance
            if child in args.modules:
                paths.append(path)
            pending.append((child, path + "."))
    for module in args.modules:
        if module not in sources:
            sys.exit(f"rtl_instances.py: no {module}.sv in {args.rtl}")
    for path in sorted(paths):
        print(path + ".*")


if __name__ == "__main__":
    main()
