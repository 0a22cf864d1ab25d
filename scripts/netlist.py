"""Structural Verilog netlists: modules, instances, scan chains and cell models."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def parse_range(tokens, position):
    """Read [msb:lsb] at position; return (msb, lsb, next position)."""
    if position < len(tokens) and tokens[position] == "[":
        closing = tokens.index("]", position)
        inside = tokens[position + 1:closing]
        if ":" in inside:
            split = inside.index(":")
            return int(inside[split - 1]), int(inside[split + 1]), closing + 1
        return int(inside[0]), int(inside[0]), closing + 1
    return None, None, position


def parse_modules(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(identifier(tokens[position + 1]))
        end = tokens.index("endmodule", position)
        body = tokens[position + 2:end]
        parse_body(module, body)
        modules[module.name] = module
        position = end + 1
    return modules


def parse_body(module, tokens):
    statements = []
    current = []
    depth = 0
    for token in tokens:
        if token in "({":
            depth += 1
        elif token in ")}":
            depth -= 1
        if token == ";" and depth == 0:
            statements.append(current)
            current = []
        else:
            current.append(token)

    # header: (ports) or ANSI port list
    header = statements[0] if statements else []
    parse_header(module, header)

    for statement in statements[1:]:
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            parse_declaration(module, statement)
        elif head == "assign":
            equal = statement.index("=")
            if any(token in "~&|^?:!" for token in statement[equal + 1:]):
                continue
            left = expand(module, statement[1:equal])
            right = expand(module, statement[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            module.aliases.extend(zip(left, right))
        elif head in ("always", "initial", "specify", "parameter", "localparam", "timeunit", "timeprecision"):
            continue
        elif len(statement) > 2 and (statement[1] == "(" or statement[2] == "("):
            parse_instance(module, statement)


def parse_header(module, tokens):
    if "(" not in tokens:
        return
    inside = tokens[tokens.index("(") + 1:]
    direction = None
    width = (None, None)
    position = 0
    while position < len(inside):
        token = inside[position]
        if token in ("input", "output", "inout"):
            direction = token
            width = (None, None)
        elif token == "[":
            msb, lsb, position = parse_range(inside, position)
            width = (msb, lsb)
            continue
        elif token in (",", ")", "logic", "wire", "reg", "signed"):
            pass
        else:
            name = identifier(token)
            module.ports.append(name)
            if direction:
                module.directions[name] = direction
                if width[0] is not None:
                    module.widths[name] = width
        position += 1


def parse_declaration(module, statement):
    kind = statement[0]
    msb, lsb = None, None
    position = 1
    while position < len(statement):
        token = statement[position]
        if token == "[":
            msb, lsb, position = parse_range(statement, position)
            continue
        if token not in (",", "logic", "wire", "reg", "signed"):
            name = identifier(token)
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if msb is not None:
                module.widths[name] = (msb, lsb)
        position += 1


def bits(module, name):
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def expand(module, tokens):
    """Bit nets of an expression, most significant first."""
    result = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ",", "(", ")"):
            position += 1
            continue
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            result.extend(["constant"] * width)
            position += 1
            continue
        name = identifier(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            msb, lsb, position = parse_range(tokens, position + 1)
            step = -1 if msb >= lsb else 1
            result.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            continue
        result.extend(bits(module, name))
        position += 1
    return result


def parse_instance(module, statement):
    master = identifier(statement[0])
    name = identifier(statement[1])
    body = statement[3:-1] if statement[2] == "(" else statement[2:]
    connections = {}
    position = 0
    while position < len(body):
        if body[position] == ".":
            pin = identifier(body[position + 1])
            depth = 0
            start = position + 2
            end = start
            while end < len(body):
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = body[start + 1:end]
            position = end + 1
        else:
            position += 1
    module.instances.append((master, name, connections))


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.chains_of = {}

    def cell_kind(self, master):
        """scan, buffer, inverter, module or None."""
        if master in self.modules:
            return "module"
        model = self.library.get(master)
        if model is None:
            return None
        if "SI" in model.directions and "SE" in model.directions:
            return "scan"
        return model.kind

    def output_pin(self, master):
        model = self.library[master]
        outputs = [pin for pin, direction in model.directions.items() if direction == "output"]
        return outputs[0]

    def trace_module(self, name):
        if name in self.chains_of:
            return self.chains_of[name]
        module = self.modules[name]
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in module.aliases:
            root[find(left)] = find(right)

        loads = {}
        scan_total = 0
        for master, instance, connections in module.instances:
            kind = self.cell_kind(master)
            if kind == "scan":
                scan_total += 1
            elif kind == "module":
                scan_total += self.trace_module(master)["total"]
            for pin, expression in connections.items():
                if kind == "module":
                    nets = expand(module, expression)
                    pin_bits = bits(self.modules[master], pin)
                    for pin_bit, net in zip(pin_bits, nets):
                        loads.setdefault(find(net), []).append((master, instance, pin_bit, connections))
                else:
                    nets = expand(module, expression)
                    if len(nets) == 1:
                        loads.setdefault(find(nets[0]), []).append((master, instance, pin, connections))

        ins = bits(module, "scan_in")
        outs = bits(module, "scan_out")
        if "scan_in" not in module.directions or "scan_out" not in module.directions:
            raise NetlistError(f"{name} has no scan_in or scan_out port")
        out_by_net = {find(net): net for net in outs}
        chains = {}
        for start in ins:
            index = int(start[start.index("[") + 1:-1]) if "[" in start else 0
            end = f"scan_out[{index}]" if "[" in start else "scan_out"
            chains[index] = self.trace_chain(module, find, loads, out_by_net, start, end)
        result = {"total": scan_total, "chains": chains}
        self.chains_of[name] = result
        return result

    def next_element(self, module, find, loads, out_by_net, net, end):
        """Follow buffers and inverters from net to the next scan input."""
        found = []
        pending = [(find(net), 0, 0)]
        while pending:
            current, inverted, depth = pending.pop()
            if out_by_net.get(current) == end:
                found.append(("end", None, None, inverted))
            for master, instance, pin, connections in loads.get(current, []):
                kind = self.cell_kind(master)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", instance, connections, inverted))
                elif kind == "module" and pin.startswith("scan_in"):
                    found.append(("module", instance, (master, pin, connections), inverted))
                elif kind in ("buffer", "inverter") and pin != self.output_pin(master) and depth < 16:
                    output = expand(module, connections[self.output_pin(master)])[0]
                    pending.append((find(output), inverted ^ (kind == "inverter"), depth + 1))
        return found

    def trace_chain(self, module, find, loads, out_by_net, start, end):
        net = start
        flops = 0
        inverted = 0
        seen = set()
        while True:
            found = self.next_element(module, find, loads, out_by_net, net, end)
            if not found:
                raise NetlistError(f"{module.name}: {start} is cut after {flops} flops at net {net}")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found)
                raise NetlistError(f"{module.name}: {start} branches after {flops} flops into {names}")
            what, instance, detail, path_inverted = found[0]
            inverted ^= path_inverted
            if what == "end":
                return {"flops": flops, "inverted": inverted}
            if instance in seen:
                raise NetlistError(f"{module.name}: {start} loops back to {instance}")
            seen.add(instance)
            if what == "flop":
                # ASAP7's scan flops have only QN, so every flop inverts.
                flops += 1
                if "QN" not in detail:
                    raise NetlistError(f"{module.name}: scan flop {instance} has no QN connection")
                inverted ^= 1
                net = expand(module, detail["QN"])[0]
            else:
                master, pin, connections = detail
                index = int(pin[pin.index("[") + 1:-1])
                inner = self.trace_module(master)["chains"][index]
                flops += inner["flops"]
                inverted ^= inner["inverted"]
                out_bits = bits(self.modules[master], "scan_out")
                nets = expand(module, connections["scan_out"])
                net = dict(zip(out_bits, nets))[f"scan_out[{index}]"]
                if net == "constant":
                    raise NetlistError(f"{module.name}: scan_out[{index}] of {instance} is not connected")


def load_library(paths):
    library = {}
    for path in paths:
        with open(path) as handle:
            for name, module in parse_modules(handle.read()).items():
                module.kind = None
                library[name] = module
    # buffers and inverters by their function in the models
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\S+?)\s*\((.*?)endmodule", text, flags=re.S):
            name, body = match.group(1), match.group(2)
            module = library.get(name)
            if module is None:
                continue
            inputs = [pin for pin, d in module.directions.items() if d == "input"]
            outputs = [pin for pin, d in module.directions.items() if d == "output"]
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            assign = re.search(rf"assign\s+{outputs[0]}\s*=\s*(~?)\s*\(?\s*{inputs[0]}\s*\)?\s*;", body)
            if assign:
                module.kind = "inverter" if assign.group(1) else "buffer"
    return library


def load_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(parse_modules(handle.read()))
    return modules


def physical_cells(modules, library):
    """Masters placed without any connection (taps, fill) that no model defines."""
    masters = set()
    for module in modules.values():
        for master, instance, connections in module.instances:
            if not connections and master not in library and master not in modules:
                masters.add(master)
    return sorted(masters)
