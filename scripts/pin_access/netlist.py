#!/usr/bin/env python3
"""Write a netlist of one SRAM whose every signal pin has a buffer of its own."""
import sys

inputs = {"addr0": 9, "addr1": 9, "din0": 32, "wmask0": 4, "clk0": 1, "clk1": 1, "csb0": 1, "csb1": 1, "web0": 1}
outputs = {"dout0": 32, "dout1": 32}

ports = [f"  input [{width - 1}:0] i_{name}" for name, width in inputs.items()]
ports += [f"  output [{width - 1}:0] o_{name}" for name, width in outputs.items()]
lines = ["module pin_access(", ",\n".join(ports) + ");"]
connections = []
for name, width in inputs.items():
    lines.append(f"  wire [{width - 1}:0] s_{name};")
    for bit in range(width):
        lines.append(f"  sky130_fd_sc_hd__buf_2 in_{name}_{bit} (.A(i_{name}[{bit}]), .X(s_{name}[{bit}]));")
    connections.append(f".{name}(s_{name}{'' if width > 1 else '[0]'})")
for name, width in outputs.items():
    lines.append(f"  wire [{width - 1}:0] s_{name};")
    for bit in range(width):
        lines.append(f"  sky130_fd_sc_hd__buf_2 out_{name}_{bit} (.A(s_{name}[{bit}]), .X(o_{name}[{bit}]));")
    connections.append(f".{name}(s_{name})")
lines.append("  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (" + ", ".join(connections) + ");")
lines.append("endmodule")
with open(sys.argv[1], "w") as file:
    file.write("\n".join(lines) + "\n")
