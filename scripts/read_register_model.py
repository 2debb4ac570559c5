import argparse
import os
import re
import sys

WRAPPERS = ["dcu_sram_256x64", "dcu_sram_2p_256x32", "dcu_sram_256x48", "dcu_sram_64x64"]
SOURCE_WIDTH = 64
READS = {"enable", "read_enable"}

# Stands for whatever the array returns. The box's output is free in every cycle, and the same in both designs.
SOURCE = """module dcu_read_source (
  input  logic clk,
  output logic [%d:0] value
);
endmodule
""" % (SOURCE_WIDTH - 1)

DECLARATION = re.compile(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([\w\s,]+);", re.M)
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", re.M)


def macro_ports(kit, macro):
    with open(os.path.join(kit, macro + ".v")) as model:
        text = model.read()
    body = text[text.index("module " + macro):]
    body = body[:body.index("endmodule")]
    ports = []
    for direction, width, names in DECLARATION.findall(body):
        for name in names.replace(",", " ").split():
            if name not in [port[2] for port in ports]:
                ports.append((direction, width, name))
    return ports


def abstract_macro(macro, ports):
    # DOUT is a register that changes only on a read access of its port (MEN and REN), to any value. Writes and
    # idle cycles leave it alone, as in the kit's models.
    lines = [f"module {macro} ("]
    lines.append(",\n".join(f"  {direction} logic {width + ' ' if width else ''}{name}"
                            for direction, width, name in ports))
    lines.append(");\n")
    names = {name for _, _, name in ports}
    for side in "AB":
        if f"{side}_DOUT" not in names:
            continue
        width = [width for _, width, name in ports if name == f"{side}_DOUT"][0]
        bits = int(re.match(r"\[(\d+):0\]", width).group(1)) + 1
        if bits > SOURCE_WIDTH:
            sys.exit(f"{macro}: {bits} bits are more than the source gives")
        lines.append(f"  logic [{SOURCE_WIDTH - 1}:0] {side.lower()}_value;\n")
        lines.append(f"  dcu_read_source u_{side.lower()}_source (.clk({side}_CLK), .value({side.lower()}_value));\n")
        lines.append(f"  always_ff @(posedge {side}_CLK) begin")
        lines.append(f"    if ({side}_MEN && {side}_REN) begin")
        lines.append(f"      {side}_DOUT <= {side.lower()}_value[{bits - 1}:0];")
        lines.append("    end")
        lines.append("  end\n")
    lines.append("endmodule\n")
    return "\n".join(lines)


def harness(wrapper, ports, present):
    # Both sides get the ports of the gated wrapper. Release 1.2's wrapper leaves rst_n and scan_en unread. As in
    # the core, the reset is released by a clock edge and so holds for at least one edge, and no read starts in it.
    # A read in the last cycle of reset, or a reset pulse between two edges, loses the read behind the gate.
    lines = ["module read_register_proof ("]
    lines.append(",\n".join(f"  {direction} logic {width + ' ' if width else ''}{name}"
                            for direction, width, name in ports))
    lines.append(");\n")
    lines.append("  logic core_rst_n;\n")
    lines.append("  always_ff @(posedge clk or negedge rst_n) begin")
    lines.append("    if (!rst_n) begin")
    lines.append("      core_rst_n <= 1'b0;")
    lines.append("    end else begin")
    lines.append("      core_rst_n <= 1'b1;")
    lines.append("    end")
    lines.append("  end\n")
    connection = {name: name for _, _, name in ports}
    connection["rst_n"] = "core_rst_n"
    for name in READS:
        connection[name] = f"{name} && core_rst_n"
    lines.append(f"  {wrapper} u_wrapper (")
    lines.append(",\n".join(f"    .{name}({connection[name]})" for _, _, name in ports if name in present))
    lines.append("  );\n")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="RTL folder of the proof copy, read gates as enables")
    parser.add_argument("--base", required=True, help="RTL folder of release 1.2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

    for wrapper in WRAPPERS:
        texts = {}
        for side, folder in (("golden", args.base), ("candidate", args.model)):
            with open(os.path.join(folder, wrapper + ".sv")) as source:
                texts[side] = source.read()
        macro = re.search(r"^\s*(RM_\w+)\s+u_macro", texts["candidate"], re.M).group(1)
        macro_text = abstract_macro(macro, macro_ports(kit, macro))
        ports = [(direction, width or "", name) for direction, width, name in PORT.findall(texts["candidate"])]
        for side, text in texts.items():
            present = {name for _, _, name in PORT.findall(text)}
            folder = os.path.join(args.out, wrapper, side)
            os.makedirs(folder, exist_ok=True)
            files = {"source.sv": SOURCE, "macro.sv": macro_text, "wrapper.sv": text,
                     "harness.sv": harness(wrapper, ports, present)}
            for name, content in files.items():
                with open(os.path.join(folder, name), "w") as output:
                    output.write(content)
            with open(os.path.join(folder, "files.f"), "w") as file_list:
                for name in files:
                    file_list.write(os.path.join(folder, name) + "\n")
        print(f"{wrapper}  {macro}  {len(ports)} ports")


if __name__ == "__main__":
    main()
