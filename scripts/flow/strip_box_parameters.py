#!/usr/bin/env python3
"""Copy a netlist without the parameters that Yosys leaves on black-box partitions.

Yosys keeps generate indices of a black-boxed partition as instance
parameters, which OpenSTA cannot read. The partitions take no parameters,
so the copy drops them.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"^(\s*)(tm_qsched|tm_bufmgr) #\((?:[^()]|\([^()]*\))*\)\s*(\S+)", re.M)
text, count = pattern.subn(r"\1\2 \3", text)
open(target, "w").write(text)
print(f"strip_box_parameters: {count} partition instances cleaned into {target}")
if count == 0 and re.search(r"^\s*(tm_qsched|tm_bufmgr) #\(", text, re.M):
    sys.exit(1)
