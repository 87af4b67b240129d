import argparse
import re
import sys

SOURCES = ("por_n", "rst_n")
INSTANCE_NAME = "dut"
POSITIONAL = "(by position)"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


class Module:
    def __init__(self, name, header, body):
        self.name = name
        self.body = body
        self.regs = set(re.findall(r"\breg\s+(?:\[[^\]]*\]\s*)?(\w+)", body))
        self.generate = [(match.start(), match.end()) for match in
                         re.finditer(r"\bgenerate\b.*?\bendgenerate\b", body, flags=re.S)]
        self.instances = []
        self.connection_spans = []

    def find_instances(self, known):
        """Instances of the known modules, and of others where their connections are named."""
        for match in re.finditer(r"\b(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", self.body):
            kind, name = match.group(1), match.group(2)
            open_at = match.end() - 1
            close_at = balanced(self.body, open_at)
            connections = {}
            text = self.body[open_at + 1:close_at - 1]
            for port in re.finditer(r"\.(\w+)\s*\(", text):
                end = balanced(text, port.end() - 1)
                connections[port.group(1)] = text[port.end():end - 1].strip()
            if kind not in known:
                if not connections or kind in ("module", "if", "case"):
                    continue
                kind = None
            elif not connections and text.strip():
                connections[POSITIONAL] = text.strip()
            in_generate = any(low <= match.start() < high for low, high in self.generate)
            self.instances.append((kind, name, connections, in_generate))
            self.connection_spans.append((open_at, close_at))

    def uses(self, net):
        """Statements that use net outside instance connections."""
        found = []
        for match in re.finditer(r"\b%s\b" % re.escape(net), self.body):
            if any(low <= match.start() < high for low, high in self.connection_spans):
                continue
            line_start = self.body.rfind(";", 0, match.start()) + 1
            statement = self.body[line_start:self.body.find(";", match.start()) + 1].strip()
            if re.match(r"^(?:input|output|wire|reg)\b[^=]*$", statement):
                continue
            found.append(statement)
        return found


def read_modules(files):
    modules = {}
    for path in files:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\(", text, flags=re.S):
            header_end = balanced(text, match.end() - 1)
            body_end = text.find("endmodule", header_end)
            modules[match.group(1)] = Module(match.group(1), text[match.end():header_end - 1],
                                             text[header_end:body_end])
    for module in modules.values():
        module.find_instances(modules)
    return modules


def input_kind(module, port):
    """How a synchronizer takes its input: ASYNC, SAMPLED, or None for anything else."""
    if not {"first_stage", "second_stage"} <= module.regs:
        return None
    if re.search(r"\bnegedge\s+%s\b" % port, module.body):
        return "ASYNC"
    for block in re.finditer(r"always\s*@\s*\(\s*posedge\s+\w+\s*\)(.*?)\bend\b", module.body, flags=re.S):
        if re.search(r"<=\s*%s\s*;" % port, block.group(1)):
            return "SAMPLED"
    return None


def trace(modules, top):
    """Synchronizer inputs that por_n and rst_n reach: path -> (source, kind), and the faults met."""
    found = {}
    faults = []
    work = [(modules[top], INSTANCE_NAME, net, net) for net in SOURCES]
    while work:
        module, path, net, source = work.pop()
        ends_here = False
        for kind, name, connections, in_generate in module.instances:
            for port, expression in connections.items():
                if not re.search(r"\b%s\b" % re.escape(net), expression):
                    continue
                child = "%s.%s" % (path, name)
                if kind is None:
                    faults.append("%s reaches %s, an instance of a module outside the RTL" % (source, child))
                elif port == POSITIONAL:
                    faults.append("%s reaches %s through a connection by position" % (source, child))
                elif expression != net:
                    faults.append("%s reaches logic at the port %s of %s (%s)" % (source, port, child, expression))
                elif in_generate:
                    faults.append("%s reaches %s inside a generate block, which the list cannot name" % (source, child))
                else:
                    work.append((modules[kind], child, port, source))
        for statement in module.uses(net):
            alias = re.match(r"^(?:assign|wire)\s+(\w+)\s*=\s*%s\s*;$" % re.escape(net), statement)
            if alias:
                work.append((module, path, alias.group(1), source))
                continue
            ends_here = True
        if ends_here:
            kind = input_kind(module, net)
            if kind is None:
                faults.append("%s reaches logic in %s (%s) that is not a two-stage synchronizer" %
                              (source, path, module.name))
            else:
                found[path] = (source, kind)
    return found, faults


def instance_paths(modules, top):
    paths = set()
    work = [(modules[top], INSTANCE_NAME)]
    while work:
        module, path = work.pop()
        paths.add(path)
        for kind, name, _, _ in module.instances:
            if kind is not None:
                work.append((modules[kind], "%s.%s" % (path, name)))
    return paths


def read_list(path):
    listed = {}
    count = None
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"RESET_WIRES\s*=\s*(\d+)", text)
    if match:
        count = int(match.group(1))
    for match in re.finditer(r"`RESET_WIRE\(\s*(\d+)\s*,\s*([\w.]+)\s*,\s*(\w+)\s*,\s*(\w+)\s*\)", text):
        listed[match.group(2)] = (int(match.group(1)), match.group(3), match.group(4))
    return listed, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    modules = read_modules(arguments.sources)
    found, faults = trace(modules, arguments.top)
    listed, count = read_list(arguments.list)

    numbers = sorted(entry[0] for entry in listed.values())
    if count is None or numbers != list(range(count)):
        faults.append("the list numbers its wires %s, with RESET_WIRES = %s" % (numbers, count))
    paths = instance_paths(modules, arguments.top)
    for path, (number, source, kind) in sorted(listed.items()):
        if path not in paths:
            faults.append("%s is listed, but the RTL has no such instance" % path)
        elif path not in found:
            faults.append("%s is listed for %s, but neither por_n nor rst_n reaches a synchronizer there" %
                          (path, source))
        elif found[path] != (source, kind):
            faults.append("%s is listed as %s from %s, the RTL has %s from %s" %
                          (path, kind, source, found[path][1], found[path][0]))
    for path, (source, kind) in sorted(found.items()):
        if path not in listed:
            faults.append("%s reaches the synchronizer %s (%s), which the list does not hold" % (source, path, kind))

    for fault in faults:
        print("FAIL reset_skew wires: %s" % fault)
    if faults:
        return 1
    for path, (source, kind) in sorted(found.items()):
        print("note: %s reaches %s (%s)" % (source, path, kind))
    print("PASS reset_skew wires: %d synchronizer inputs listed and found" % len(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
