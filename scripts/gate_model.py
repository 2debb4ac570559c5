import argparse
import os
import re
import shutil
import sys

GATE = re.compile(r"^([ \t]*)dcu_clock_gate\s+(\w+)\s*(?:\[\s*([^\]]+?)\s*\])?\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(")
WORD = re.compile(r"\b(begin|end)\b")


def read_list(path):
    names = []
    with open(path) as file_list:
        for line in file_list:
            line = re.sub(r"(//|#).*", "", line).strip()
            if line:
                names.append(line)
    return names


def closing(text, start):
    # Index just past the parenthesis that closes the one before start.
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced parentheses")


def connections(text):
    pins = {}
    position = 0
    while True:
        found = PIN.search(text, position)
        if not found:
            return pins
        end = closing(text, found.end())
        pins[found.group(1)] = " ".join(text[found.end():end - 1].split())
        position = end


def matching_end(text, start):
    # Index of the end that closes the begin found at start.
    depth = 0
    for found in WORD.finditer(text, start):
        depth += 1 if found.group(1) == "begin" else -1
        if depth == 0:
            return found.start()
    sys.exit("unbalanced begin and end")


def gates_in(text):
    gates = []
    for found in GATE.finditer(text):
        end = closing(text, found.end())
        tail = re.match(r"\s*;[ \t]*\n?", text[end:])
        gates.append({
            "indent": found.group(1),
            "name": found.group(2),
            "count": found.group(3),
            "pins": connections(text[found.end():end - 1]),
            "span": (found.start(), end + tail.end()),
        })
    return gates


def model_flops(text, gate, enable):
    # Every flop on the gated clock moves to the gate's input clock and loads only when the enable is true. An
    # asynchronous clear keeps its place ahead of the enable.
    clock = re.escape(gate["pins"]["gated_clk"])
    header = re.compile(r"always_ff\s*@\(\s*posedge\s+%s\s*(\[\s*(\w+)\s*\])?\s*(or\s+negedge\s+(\w+)\s*)?\)\s*begin\b"
                        % clock)
    count = 0
    while True:
        found = header.search(text)
        if not found:
            return text, count
        count += 1
        select = f"{enable}[{found.group(2)}]" if found.group(1) else enable
        clear = found.group(4)
        head = f"always_ff @(posedge {gate['pins']['clk']}" + (f" or negedge {clear}" if clear else "") + ") begin"
        body_start = found.end() - len("begin")
        body_end = matching_end(text, body_start)
        body = text[found.end():body_end]
        if clear:
            branch = re.match(r"\s*if\s*\(\s*!\s*%s\s*\)\s*begin\b" % re.escape(clear), body)
            if not branch:
                sys.exit(f"{gate['name']}: a flop with a clear that does not start with if (!{clear})")
            clear_end = matching_end(body, branch.end() - len("begin"))
            rest = re.match(r"end\s*else\s*begin\b", body[clear_end:])
            chain = re.match(r"end\s*else\s+if\b", body[clear_end:])
            if rest:
                body = body[:clear_end] + f"end else if ({select}) begin" + body[clear_end + rest.end():]
            elif chain:
                # An if-else chain after the clear goes whole under the enable.
                tail = body[clear_end + len("end"):].rstrip()
                indent = re.search(r"\n([ \t]*)$", body[:clear_end]).group(1)
                body = (body[:clear_end] + f"end else if ({select}) begin\n{indent}  "
                        + tail[len(" else "):].lstrip() + f"\n{indent}end\n{indent[:-2]}")
            else:
                sys.exit(f"{gate['name']}: no else after the clear of a flop")
        else:
            indent = re.match(r"\n?([ \t]*)", body).group(1)
            body = "\n".join(("  " + line) if line.strip() else line for line in body.rstrip().split("\n"))
            body = f"\n{indent}if ({select}) begin" + body + f"\n{indent}end\n{indent[:-2]}"
        text = text[:found.start()] + head + body + text[body_end:]


def top_level(text, symbols):
    # True when one of the symbols stands outside every parenthesis and brace of the text.
    depth = 0
    for character in text:
        if character in "({[":
            depth += 1
        elif character in ")}]":
            depth -= 1
        elif depth == 0 and character in symbols:
            return True
    return False


def without_reset_term(expression, clears):
    # A term that opens the gate in reset is dropped when every flop behind the gate is cleared by that reset, since
    # the clear then holds the flop in every cycle in which the term is true. Any other term stays.
    for clear in clears:
        found = re.match(r"^(.*?)\s*\|\|\s*!\s*%s$" % re.escape(clear), expression)
        if found and not top_level(found.group(1), "?"):
            return f"({found.group(1)})"
        found = re.match(r"^(.*?)\s*\|\s*\{\s*\w+\s*\{\s*!\s*%s\s*\}\s*\}$" % re.escape(clear), expression)
        if found and not top_level(found.group(1), "&|?^"):
            return f"({found.group(1)})"
    return expression


def clears_of(text, gate):
    clock = re.escape(gate["pins"]["gated_clk"])
    heads = re.findall(r"always_ff\s*@\(\s*posedge\s+%s\s*(?:\[\s*\w+\s*\])?\s*(?:or\s+negedge\s+(\w+)\s*)?\)" % clock,
                       text)
    return set(heads) if heads and all(heads) and len(set(heads)) == 1 else set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--base", required=True, help="RTL folder of the release whose gates stay as cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--enable", action="append", default=[], metavar="GATE=EXPRESSION",
                        help="another enable for every gate of the name, or for one module's (MODULE.GATE)")
    parser.add_argument("--bypass", action="append", default=[], metavar="MODULE.REGISTER",
                        help="a register of a write stage taken out: it follows its input in the same cycle")
    parser.add_argument("--drop-reset-terms", action="store_true",
                        help="a gate's term !CLEAR is left out where every flop behind it has that clear")
    args = parser.parse_args()

    overrides = {}
    for item in args.enable:
        name, expression = item.split("=", 1)
        overrides[name.strip()] = expression.strip()

    files = read_list(os.path.join(args.rtl, "files.f"))
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(os.path.join(args.out, "rtl"))

    modelled = 0
    used = set()
    for path in files:
        with open(path) as source:
            text = source.read()
        base_path = os.path.join(args.base, os.path.basename(path))
        base_gates = set()
        if os.path.exists(base_path):
            with open(base_path) as base:
                base_gates = {gate["name"] for gate in gates_in(base.read())}

        # WRITE STAGES TAKEN OUT
        for item in args.bypass:
            module, name = item.split(".", 1)
            if module != os.path.splitext(os.path.basename(path))[0]:
                continue
            loads = list(re.finditer(r"\n([ \t]*)%s\s*<=\s*([^;]+);" % re.escape(name), text))
            if not loads:
                continue
            if len(loads) != 2:
                sys.exit(f"{path}: {name} is not a register with one clear and one load")
            expression = loads[1].group(2).strip()
            for load in reversed(loads):
                text = text[:load.start()] + text[load.end():]
            declaration = re.search(r"logic\s*(\[[^\]]*\])?\s*%s\s*;" % re.escape(name), text)
            if not declaration:
                sys.exit(f"{path}: no declaration of {name}")
            text = text[:declaration.end()] + f"\n  assign {name} = {expression};" + text[declaration.end():]
            used.add("bypass:" + item)
            print(f"{os.path.basename(path)}  {name}  follows {expression} in the same cycle")

        # NEW GATES
        for gate in reversed(gates_in(text)):
            if gate["name"] in base_gates:
                continue
            enable = gate["name"] + "_enable"
            key = f"{os.path.splitext(os.path.basename(path))[0]}.{gate['name']}"
            key = key if key in overrides else gate["name"]
            expression = overrides.get(key, gate["pins"]["enable"])
            if args.drop_reset_terms:
                expression = without_reset_term(expression, clears_of(text, gate))
            test = gate["pins"]["test_enable"]
            if gate["count"]:
                expression = f"({expression}) | {{{gate['count']}{{{test}}}}}"
            else:
                expression = f"({expression}) || {test}"
            if key in overrides:
                used.add(key)
            width = f"[{gate['count']}-1:0] " if gate["count"] else ""
            indent = gate["indent"]
            start, end = gate["span"]
            text = (text[:start] + f"{indent}logic {width}{enable};\n{indent}assign {enable} = {expression};\n"
                    + text[end:])
            text, flops = model_flops(text, gate, enable)
            if flops == 0:
                sys.exit(f"{path}: gate {gate['name']} drives no flop")
            print(f"{os.path.basename(path)}  {gate['name']}{'[' + gate['count'] + ']' if gate['count'] else ''}"
                  f"  {flops} always_ff  enable {expression}")
            modelled += 1

        with open(os.path.join(args.out, path), "w") as copy:
            copy.write(text)

    unused = (set(overrides) | {"bypass:" + item for item in args.bypass}) - used
    if unused:
        sys.exit(f"no new gate named {', '.join(sorted(unused))}")

    with open(os.path.join(args.out, "files.f"), "w") as file_list:
        for path in files:
            file_list.write(os.path.join(args.out, path) + "\n")
    print(f"{modelled} gate instances modelled as enables")


if __name__ == "__main__":
    main()
