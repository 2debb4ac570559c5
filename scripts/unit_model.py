import argparse
import os
import re

from read_register_model import PORT, macro_ports

MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def box(macro, ports):
    # Compared at its pins alone, as in the chip proof.
    lines = [f"module {macro} ("]
    lines.append(",\n".join(f"  {direction} logic {width + ' ' if width else ''}{name}"
                            for direction, width, name in ports))
    lines.append(");\nendmodule\n")
    return "\n".join(lines)


def harness(module, header, ports, present, resets):
    # Both sides get the ports of the gated module, and release 1.2's leaves scan_en unread. The reset is released
    # by a clock edge, as after the core's synchronizer.
    lines = [f"module unit_proof\n  import dcu_pkg::*;\n{header}("]
    lines.append(",\n".join(f"  {direction} logic {width + ' ' if width else ''}{name}"
                            for direction, width, name in ports if name not in resets or name == "rst_n"))
    lines.append(");\n")
    connection = {name: name for _, _, name in ports}
    for reset, clock in resets.items():
        lines.append(f"  logic {reset}_sync;\n")
        lines.append(f"  always_ff @(posedge {clock} or negedge rst_n) begin")
        lines.append("    if (!rst_n) begin")
        lines.append(f"      {reset}_sync <= 1'b0;")
        lines.append("    end else begin")
        lines.append(f"      {reset}_sync <= 1'b1;")
        lines.append("    end")
        lines.append("  end\n")
        connection[reset] = f"{reset}_sync"
    lines.append(f"  {module} u_unit (")
    lines.append(",\n".join(f"    .{name}({connection[name]})" for _, _, name in ports if name in present))
    lines.append("  );\n")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--uses", action="append", default=[], help="another RTL file that the module needs")
    parser.add_argument("--model", required=True, help="RTL folder of the proof copy")
    parser.add_argument("--base", required=True, help="RTL folder of release 1.2")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=CLOCK",
                        help="a reset of the module and the clock that releases it; rst_n=clk by default")
    args = parser.parse_args()
    resets = dict(item.split("=", 1) for item in args.reset) or {"rst_n": "clk"}
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    boxes = "\n".join(box(macro, macro_ports(kit, macro)) for macro in MACROS)
    names = ["dcu_pkg.sv", "dcu_clock_gate.sv"] + args.uses + [args.module + ".sv"]

    with open(os.path.join(args.model, args.module + ".sv")) as source:
        text = source.read()
    ports = [(direction, width or "", name) for direction, width, name in PORT.findall(text)]
    parameters = re.search(r"module\s+%s\s*(?:import[^;]*;\s*)?(#\s*\(.*?\))\s*\(" % args.module, text, re.S)
    header = parameters.group(1) + " " if parameters else ""
    for side, folder in (("golden", args.base), ("candidate", args.model)):
        out = os.path.join(args.out, args.module, side)
        os.makedirs(out, exist_ok=True)
        files = [os.path.join(folder, name) for name in names]
        with open(files[-1]) as source:
            present = {name for _, _, name in PORT.findall(source.read())}
        for name, content in (("boxes.sv", boxes), ("harness.sv", harness(args.module, header, ports, present, resets))):
            with open(os.path.join(out, name), "w") as output:
                output.write(content)
            files.append(os.path.join(out, name))
        with open(os.path.join(out, "files.f"), "w") as file_list:
            file_list.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    print(f"{args.module}  {len(ports)} ports")


if __name__ == "__main__":
    main()
