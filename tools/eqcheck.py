import argparse
import os
import re
import shutil
import subprocess
import sys

TOP = "dcu"
CLOCKS = ["clk_core", "rx_clk", "spi_sck"]
THREADS = 4
OPEN_KINDS = {"x", "undriven", "full_case", "parallel_case"}

# Cells of the layout with no logic: bond pads, pad ring corners and fillers, core fill and decaps.
PHYSICAL = re.compile(r"^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\w*|sg13g2_fill_\w+|sg13g2_decap_\w+)$")

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]
CELLS = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
PADS = os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib")
SRAMS = [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib") for macro in MACROS]

# Pads as plain wires, for the scan job.
PAD_MODELS = """module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
"""


def read_file_list(path):
    sources = []
    with open(path) as file_list:
        for line in file_list:
            line = re.sub(r"(//|#).*", "", line).strip()
            if line:
                sources.append(line)
    return sources


def drop_output(netlist, port):
    # The port leaves the module header and its declaration becomes a wire, so its pads stay connected.
    header = re.compile(r"(module\s+%s\s*\()(.*?)(\);)" % TOP, re.S)
    found = header.search(netlist)
    if not found:
        sys.exit(f"no module {TOP} in the netlist")
    ports = [name.strip() for name in found.group(2).split(",")]
    if port not in ports:
        sys.exit(f"the netlist has no port {port}")
    ports.remove(port)
    netlist = netlist[:found.start(2)] + ", ".join(ports) + netlist[found.end(2):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    netlist, count = declaration.subn(r"\1wire\2%s;" % port, netlist)
    if count != 1:
        sys.exit(f"no single declaration of output {port}")

    return netlist


def drop_physical(netlist):
    # Bond pads sit on the port nets, so the checker refuses them as ignored cells. They go from the copy instead.
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(")
    kept = []
    for statement in netlist.split(";"):
        found = instance.match(statement)
        if found and PHYSICAL.match(found.group(1)):
            continue
        kept.append(statement)
    return ";".join(kept)


def merge_gate_copies(netlist):
    # The layout copies a clock gate by region (NAME_regionN), and the checker finds no relation between registers
    # behind copies. Each copy is taken out and its loads moved to the original, once each of its inputs is shown to
    # come from the same net as the original's through buffers and inverters of the same parity. Anything else stops
    # the job.
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+(?:\s*\[[^\]]*\])?)?\s*\)")
    parts = netlist.split(";")
    cells = {}
    drivers = {}
    for index, text in enumerate(parts):
        found = statement.match(text)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in connection.findall(found.group(3))}
        name = found.group(2).lstrip("\\").strip()
        cells[name] = (index, found.group(1), pins)
        if re.match(r"sg13g2_buf_\d+$", found.group(1)) and pins.get("X"):
            drivers[pins["X"]] = (pins.get("A", ""), 0)
        elif re.match(r"sg13g2_inv_\d+$", found.group(1)) and pins.get("Y"):
            drivers[pins["Y"]] = (pins.get("A", ""), 1)

    def source(net):
        # The first net that no buffer or inverter drives, and whether an odd count of inverters lies between.
        seen = set()
        inverted = 0
        while net in drivers and net not in seen:
            seen.add(net)
            net, flip = drivers[net]
            inverted ^= flip
        return f"{'not ' if inverted else ''}{net}"

    moved = {}
    dropped = []
    for name, (index, master, pins) in cells.items():
        found = re.match(r"(.*)_region\d+$", name)
        if master != "sg13g2_slgcp_1" or not found or found.group(1) not in cells:
            continue
        _, original_master, original_pins = cells[found.group(1)]
        if original_master != master:
            sys.exit(f"copy {name} is a {master}, its original a {original_master}")
        for pin in ("CLK", "GATE", "SCE"):
            if source(pins.get(pin, "")) != source(original_pins.get(pin, "")):
                sys.exit(f"copy {name} takes {pin} from {source(pins.get(pin, ''))}, "
                         f"its original from {source(original_pins.get(pin, ''))}")
        moved[pins["GCLK"]] = original_pins["GCLK"]
        dropped.append(index)
    for index in dropped:
        parts[index] = ""
    merged = ";".join(part for part in parts if part != "")
    if moved:
        net = re.compile(r"\(\s*(\\\S+|[^()\s]+)\s*\)")
        merged = net.sub(lambda found: "(" + moved.get(found.group(1), found.group(1)) + " )"
                         if found.group(1) in moved else found.group(0), merged)
    return merged, len(dropped)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at 0 or 1, without the scan job's other changes")
    parser.add_argument("--pads-as-wires", action="store_true",
                        help="pads read as wires, so that a constant at a pin reaches the logic, as in the scan job")
    parser.add_argument("--race-hold", action="store_true",
                        help="a clear that ends at a clock edge still holds the flop at that edge")
    parser.add_argument("--reset", metavar="PORT=LEVEL",
                        help="both designs start from this reset, held for --reset-cycles ticks")
    parser.add_argument("--reset-cycles", type=int, default=1)
    args = parser.parse_args()
    pads_as_wires = args.scan or args.pads_as_wires

    # The checker refuses a path through a link and inputs in its working folder, so it runs in the real folder and
    # reads everything from a folder below it.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # REFERENCE
    # Pads are kept by name in synthesis, so the reference keeps every box too, also those that only scan reads.
    reference = [os.environ["SYNTH"], "ref", "--top", TOP, "--all-boxes", "--threads", str(THREADS)]
    for library in [CELLS, PADS] + SRAMS:
        reference += ["--lib", library]
    if args.scan:
        reference += ["--remove-port", "scan_out"]
    reference += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    reference += read_file_list(args.files)
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"the reference could not be written, see {work}/ref.log")

    # Where the RTL leaves a value open (x, undriven, full_case, parallel_case), any value of the netlist passes there.
    with open(os.path.join(inputs, "ref.findings")) as findings:
        open_values = [line.strip() for line in findings if line.split(" ", 1)[0] in OPEN_KINDS]
    for finding in open_values:
        print(f"open in the RTL: {finding}")

    # NETLIST
    with open(args.netlist) as source:
        netlist = source.read()
    if args.scan:
        netlist = drop_output(netlist, "scan_out")
    netlist = drop_physical(netlist)
    if args.scan:
        netlist, copies = merge_gate_copies(netlist)
        print(f"clock gate copies taken as their originals: {copies}")
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    if pads_as_wires:
        # The stages guide the search only if they know the pads as the designs do.
        for name in os.listdir(os.path.join(inputs, "stages")):
            if name.endswith(".v"):
                with open(os.path.join(inputs, "stages", name), "a") as stage:
                    stage.write(PAD_MODELS)

    # JOB
    golden = ["in/ref.v", "in/ref.v.boxes"]
    candidate = ["in/net.v", "in/ref.v.boxes"]
    liberty = [CELLS, PADS] + SRAMS
    if pads_as_wires:
        # The constants are held at the pins, and a pad taken as a box would hide them from the logic behind it.
        with open(os.path.join(inputs, "pads.v"), "w") as models:
            models.write(PAD_MODELS)
        golden.append("in/pads.v")
        candidate.append("in/pads.v")
        liberty.remove(PADS)
    lines = [
        "input_paths:",
        f"  - {yaml_list(golden)}",
        f"  - {yaml_list(candidate)}",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {yaml_list(liberty)}",
        "mode: replace",
        "golden_x: " + ("dont_care" if open_values else "free"),
        "coarse_cells: true",
        f"clock: {yaml_list(CLOCKS)}",
        # Several asynchronous clocks: glitches and crossings are left to sign-off.
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {THREADS}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    constants = dict(item.split("=", 1) for item in args.constant)
    if args.scan:
        # Scan is compared in function only.
        constants.update({"scan_en": "0", "test_mode": "0"})
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    if args.race_hold:
        lines.append("race: hold")
    if args.reset:
        port, level = args.reset.split("=")
        lines += [f"reset: {{{port}: {level}}}", f"reset_cycles: {args.reset_cycles}"]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # CHECK
    # Only 0 is a pass. A real difference can also end as 2, no answer.
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run([os.environ["EQUIV"], "--config", "job.yaml"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    with open(os.path.join(work, "run.log")) as log:
        verdict = [line.rstrip() for line in log if "Verdict" in line]
    print("\n".join(verdict[-1:]) or f"no verdict, see {work}/run.log")
    sys.exit(status)


if __name__ == "__main__":
    main()
