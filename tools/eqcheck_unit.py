import argparse
import os
import shutil
import subprocess
import sys

THREADS = 4
CELLS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                     "sg13g2_stdcell_slow_1p08V_125C.lib")


def read_file_list(path):
    with open(path) as file_list:
        return [line.strip() for line in file_list if line.strip()]


def run(command, log_path, what):
    with open(log_path, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"{what} failed, see {log_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="file list of the reference RTL")
    parser.add_argument("--candidate", required=True, help="file list of the RTL to synthesize")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, action="append")
    parser.add_argument("--reset", required=True, metavar="PORT=LEVEL")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=600)
    args = parser.parse_args()

    # The checker refuses a path through a link and inputs in its working folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    boxes = [word for name in args.blackbox for word in ("--blackbox", name)]

    # REFERENCE AND CANDIDATE
    run([os.environ["SYNTH"], "ref", "--top", args.top, "--lib", CELLS, "--threads", str(THREADS)] + boxes
        + ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
        + read_file_list(args.golden), os.path.join(work, "ref.log"), "the reference")
    run([os.environ["SYNTH"], "--top", args.top, "--lib", CELLS, "--threads", str(THREADS), "--same-polarity"]
        + boxes + ["--stages", os.path.join(inputs, "stages"), "-o", os.path.join(inputs, "net.v")]
        + read_file_list(args.candidate), os.path.join(work, "synth.log"), "synthesis")

    # JOB
    # The designs start from one reset, and a clear that ends at an edge holds the flop there, as after a
    # synchronizer.
    port, level = args.reset.split("=")
    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: ['{CELLS}']",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        f"reset: {{{port}: {level}}}",
        "reset_cycles: 1",
        "race: hold",
        # The gated side has a register that drives a clock enable and has no partner in the golden.
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {THREADS}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # CHECK
    # Only 0 is a pass.
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run([os.environ["EQUIV"], "--config", "job.yaml"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    with open(os.path.join(work, "run.log")) as log:
        verdict = [line.rstrip() for line in log if "Verdict" in line]
    print("\n".join(verdict[-1:]) or f"no verdict, see {work}/run.log")
    sys.exit(status)


if __name__ == "__main__":
    main()
