#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# port list and declaration
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"^\s*output\s+\[\d+:0\]\s+scan_out;\n", "", text, count=1, flags=re.M)

# tie cells that drive a scan output alone
tie = re.compile(r"^\s*TIE(HI|LO)\w*\s+\S+\s*\(\s*\.[HL]\(scan_out\[\d+\]\)\s*\);\n", re.M)
text, removed = tie.subn("", text)

if re.search(r"\bscan_out\b", text):
    sys.exit(f"{source}: scan_out is still used after {removed} tie cells were removed")
open(target, "w").write(text)
print(f"{target}: {removed} scan output ties removed")
