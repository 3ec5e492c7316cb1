#!/usr/bin/env python3
"""Check that the out-of-context bridge harness is wired as the top.

usage: tools/check_harness.py [--top rtl/fpga/nandina_fexp_top.sv] [--harness fpga/flow/bridge_ooc.sv]
                              [--flow fpga/flow/ooc_all.sh] [--out build/harness]
Every instance of the harness must be in the top with the same module, parameters and connections,
and every instance of the top on the bridge clock must be in the harness. Every assign and always_ff
of the harness must be in the top, and so must every one of the top that drives a net the harness
declares. The harness must then elaborate from the file list of the flow script with no warning and
pass the Yosys check. Exits non-zero on any difference, unparsed statement or tool failure.
"""

import argparse
import os
import re
import subprocess
import sys

CLOCK = "clk_bridge"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "logic", "wire", "assign", "always_ff",
            "always_comb", "if", "else", "begin", "end", "parameter", "localparam", "generate"}
START_RE = re.compile(r"(?m)^[ \t]*([A-Za-z_]\w*)\b")
DECLARATION_RE = re.compile(r"^\s*(?:input|output|inout)?\s*(?:logic|wire)\b\s*(?:\[[^\]]*\]\s*)?(.*)$")


def squeeze(text):
    return re.sub(r"\s+", "", text)


def closing(text, start):
    # index just after the parenthesis that closes the one at start
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced parenthesis at offset {start}")


def connections(text, where):
    ports = {}
    index = 0
    while True:
        match = re.compile(r"\s*\.(\w+)\s*\(").match(text, index)
        if not match:
            break
        end = closing(text, match.end() - 1)
        ports[match.group(1)] = squeeze(text[match.end():end - 1])
        index = end
        comma = re.compile(r"\s*,").match(text, index)
        if comma:
            index = comma.end()
    if text[index:].strip():
        raise ValueError(f"{where}: cannot parse connection at: {text[index:index + 60].strip()}")
    return ports


def block_end(text, start):
    # end of an always_ff block: its begin and end, or its single statement
    event = text.index("@", start)
    index = closing(text, text.index("(", event))
    following = re.compile(r"\s*begin\b").match(text, index)
    if not following:
        return text.index(";", index) + 1
    depth = 0
    for word in re.compile(r"\b(begin|end)\b").finditer(text, index):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return word.end()
    raise ValueError(f"unbalanced begin at offset {start}")


def parse(path):
    source = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"\bmodule\s+\w+\s*(#\s*\()?", source)
    if not header:
        raise ValueError(f"{path}: no module")
    index = closing(source, header.end() - 1) if header.group(1) else header.end()
    index = closing(source, source.index("(", index))
    ports = source[header.end():index]
    body_end = source.rindex("endmodule")

    instances, statements, declared = {}, [], set()
    for line in ports.splitlines():
        if match := DECLARATION_RE.match(line):
            declared |= set(re.findall(r"\w+", match.group(1)))

    while True:
        match = START_RE.search(source, index)
        if not match or match.start(1) >= body_end:
            break
        word = match.group(1)
        where = f"{path}:{source.count(chr(10), 0, match.start(1)) + 1}"
        if word == "assign":
            end = source.index(";", match.end()) + 1
            statement = source[match.start(1):end]
            target = re.match(r"assign\s+(\w+)", statement)
            statements.append((squeeze(statement), {target.group(1)}, where))
        elif word == "always_ff":
            end = block_end(source, match.start(1))
            statement = source[match.start(1):end]
            statements.append((squeeze(statement), set(re.findall(r"(\w+)\s*<=", statement)), where))
        elif word in ("logic", "wire"):
            end = source.index(";", match.end()) + 1
            names = DECLARATION_RE.match(source[match.start(1):end - 1]).group(1)
            declared |= set(re.findall(r"[A-Za-z_]\w*", names))
        elif word not in KEYWORDS:
            cursor = match.end()
            parameters = ""
            hash_mark = re.compile(r"\s*#\s*\(").match(source, cursor)
            if hash_mark:
                end = closing(source, hash_mark.end() - 1)
                parameters = squeeze(source[hash_mark.end() - 1:end])
                cursor = end
            name = re.compile(r"\s*(\w+)\s*\(").match(source, cursor)
            if not name:
                raise ValueError(f"{where}: cannot parse statement starting with {word}")
            end = closing(source, name.end() - 1)
            if not re.compile(r"\s*;").match(source, end):
                raise ValueError(f"{where}: instance {name.group(1)} does not end with a semicolon")
            instances[name.group(1)] = {
                "module": word, "parameters": parameters, "where": where,
                "ports": connections(source[name.end():end - 1], where)}
            end = source.index(";", end) + 1
        else:
            raise ValueError(f"{where}: unexpected {word} in the module body")
        index = end
    return instances, statements, declared


def wiring_errors(top_path, harness_path):
    top, top_statements, _ = parse(top_path)
    harness, harness_statements, declared = parse(harness_path)
    errors = []

    for name, instance in harness.items():
        where = instance["where"]
        if name not in top:
            errors.append(f"{where}: instance {name} is not in the top")
            continue
        model = top[name]
        if instance["module"] != model["module"]:
            errors.append(f"{where}: {name} is a {instance['module']}, the top's is a {model['module']}")
        if instance["parameters"] != model["parameters"]:
            errors.append(f"{where}: {name} has parameters {instance['parameters'] or 'none'}, "
                          f"the top's {model['parameters'] or 'none'}")
        for port in sorted(set(instance["ports"]) | set(model["ports"])):
            ours, theirs = instance["ports"].get(port), model["ports"].get(port)
            if ours != theirs:
                errors.append(f"{where}: {name}.{port} is connected to {ours!r}, in the top to {theirs!r}")

    clocked = [name for name, instance in top.items() if CLOCK in instance["ports"].values()]
    if not clocked:
        errors.append(f"{top_path}: no instance on {CLOCK}")
    for name in clocked:
        if name not in harness:
            errors.append(f"{top[name]['where']}: {name} runs on {CLOCK} and is not in the harness")

    top_texts = {text for text, _, _ in top_statements}
    harness_texts = {text for text, _, _ in harness_statements}
    for text, _, where in harness_statements:
        if text not in top_texts:
            errors.append(f"{where}: statement is not in the top: {text[:80]}")
    for text, targets, where in top_statements:
        if targets & declared and text not in harness_texts:
            errors.append(f"{where}: statement drives {', '.join(sorted(targets & declared))}, "
                          f"which the harness declares, and is not in the harness")
    return errors


def flow_files(path):
    match = re.search(r'(?m)^bridge="([^"]*)"', open(path).read())
    if not match:
        raise ValueError(f"{path}: no bridge file list")
    return match.group(1).split()


def elaboration_errors(flow, harness_path, out):
    files = flow_files(flow)
    errors = [f"{flow}: {file} does not exist" for file in files if not os.path.isfile(file)]
    if harness_path not in files:
        errors.append(f"{flow}: the file list does not name {harness_path}")
    if errors:
        return errors
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "yosys.log")
    script = (f"read_slang -D SYNTHESIS -D OUT_OF_CONTEXT rtl/core/fexp_pkg.sv rtl/fpga/ecp5_cells.sv "
              f"{' '.join(files)}; hierarchy -check -top bridge_ooc; proc; flatten; tribuf -formal; "
              f"check -assert")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True,
                                timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"yosys did not run: {error}"]
    text = open(log).read() if os.path.exists(log) else ""
    if result.returncode != 0:
        errors.append(f"yosys failed (exit {result.returncode}), see {log}")
        lines = [line.strip() for line in (text + result.stderr).splitlines() if "error" in line.lower()]
        errors += [f"yosys: {line}" for line in dict.fromkeys(lines)][:5]
    errors += [f"yosys: {line.strip()}" for line in text.splitlines() if "warning:" in line.lower()]
    if result.returncode == 0 and "Found and reported 0 problems" not in text:
        errors.append(f"yosys check gave no verdict, see {log}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtl/fpga/nandina_fexp_top.sv")
    parser.add_argument("--harness", default="fpga/flow/bridge_ooc.sv")
    parser.add_argument("--flow", default="fpga/flow/ooc_all.sh")
    parser.add_argument("--out", default="build/harness")
    args = parser.parse_args()

    try:
        errors = wiring_errors(args.top, args.harness)
        if not errors:
            errors = elaboration_errors(args.flow, args.harness, args.out)
    except (OSError, ValueError) as error:
        errors = [str(error)]
    for error in errors:
        print(f"check_harness: {error}", file=sys.stderr)
    if errors:
        return 1
    print("check_harness: the bridge harness is wired as the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
