#!/usr/bin/env python3
"""Copy a netlist with the named output ports turned into wires, as the reference lacks them."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text = re.sub(r"(\n\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"\1wire\2%s;" % port, text)
    text = re.sub(r"(module\s+\w+\s*\([^;]*?)\b%s\b\s*,?" % re.escape(port), r"\1", text, count=1)
    text = re.sub(r",\s*\)\s*;", ");", text, count=1)
open(target, "w").write(text)
