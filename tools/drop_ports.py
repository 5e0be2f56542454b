import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header = re.sub(r",\s*\b%s\b" % re.escape(port), "", header)
    header = re.sub(r"\(\s*\b%s\b\s*,\s*" % re.escape(port), "(", header)
    text = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, flags=re.M)
open(target, "w").write(header + text[header_end:])
