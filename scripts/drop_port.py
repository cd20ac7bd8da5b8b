"""Copy a flat netlist with one output port turned into an inner wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
head, body = text.split(";", 1)
names = [name.strip() for name in head[head.index("(") + 1 : head.rindex(")")].split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port}")
head = head[: head.index("(") + 1] + ",\n    ".join(n for n in names if n != port) + ")"
body, count = re.subn(rf"\boutput(\s+\[[^]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", body, count=1)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(head + ";" + body)
