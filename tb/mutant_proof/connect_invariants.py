# Connect a module of written invariants to both copies of a miter
import re
import sys

miter_path, invariant_path, output_path = sys.argv[1:4]
invariant_text = open(invariant_path).read()
module = re.search(r"^module\s+(\w+)", invariant_text, re.M).group(1)

# Find the ports: a path attribute names the wire of the copy, dec_clk is the miter's clock
ports = re.findall(r'\(\*\s*path\s*=\s*"([^"]+)"\s*(,\s*unread_in_gate\s*)?\*\)\s*input\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)', invariant_text)
miter_text = open(miter_path).read()
wires = set(re.findall(r"^  wire (?:.* )?(\\\S+)$", miter_text, re.M))
lines = [f"  cell \\{module} \\u_invariants"]
for path, unread, port in ports:
    side = port.split("_", 1)[0]
    if side not in ("gold", "gate"):
        sys.exit(f"invariant port {port}: name must begin with gold_ or gate_")

    # Take the gold register where the mutant leaves the gate's unread and removed
    if unread and side == "gate" and f"\\gate.{path}" not in wires:
        side = "gold"
        print(f"{port}: no reader in the gate, connected to the gold copy")

    # Join a list of wires, the first one in the top bits
    names = [f"\\{side}.{part.strip()}" for part in path.split(",")]
    for wire in names:
        if wire not in wires:
            sys.exit(f"invariant port {port}: no wire {wire} in the miter")
    signal = names[0] if len(names) == 1 else "{ " + " ".join(names) + " }"
    lines.append(f"    connect \\{port} {signal}")
if re.search(r"input\s+logic\s+dec_clk\b", invariant_text):
    lines.append("    connect \\dec_clk \\in_dec_clk")
lines.append("  end")

# Insert the cell before the end of module miter
start = miter_text.index("module \\miter\n")
end = miter_text.index("\nend\n", start)
miter_text = miter_text[:end] + "\n" + "\n".join(lines) + miter_text[end:]
open(output_path, "w").write(miter_text)
print(f"{module}: {len(ports)} ports connected")
