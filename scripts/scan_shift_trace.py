import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        parts = text.split()
        return parts[0] + "".join(parts[1:])
    return text.replace(" ", "")


def split_bits(text, width):
    text = text.strip()
    if text.startswith("{"):
        bits = [net_name(part) for part in text[1:-1].split(",")]
    elif width == 1:
        bits = [net_name(text)]
    else:
        bits = [f"{net_name(text)}[{index}]" for index in range(width - 1, -1, -1)]
    if len(bits) != width:
        raise ValueError(f"cannot split {text} into {width} bits")
    return list(reversed(bits))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.drivers = {}
        self.assigns = {}
        self.pins = {}


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\(", text):
            end = text.find("endmodule", match.end())
            if end < 0:
                raise ValueError(f"{path}: module {match.group(1)} has no endmodule")
            module = Module(match.group(1))
            statements = text[match.end():end].split(";")[1:]
            for statement in statements:
                declaration = DECLARATION.match(statement)
                if declaration:
                    direction, high, low, name = declaration.groups()
                    width = int(high) - int(low) + 1 if high else 1
                    module.ports[name] = (direction, width)
            modules[module.name] = (module, statements)
    for module, statements in modules.values():
        for statement in statements:
            assign = ASSIGN.match(statement)
            if assign:
                module.assigns[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in ("wire", "input", "output", "inout", "module"):
                continue
            cell, name, body = instance.groups()
            pins = {}
            child = modules.get(cell, (None,))[0]
            for pin, connection in PIN.findall(body):
                if child is not None and pin in child.ports:
                    direction, width = child.ports[pin]
                    for index, bit in enumerate(split_bits(connection, width)):
                        key = f"{pin}[{index}]" if width > 1 else pin
                        pins[key] = bit
                        if direction == "output":
                            module.drivers[bit] = (name, key)
                else:
                    pins[pin] = net_name(connection)
                    if child is None and pin in OUTPUT_PINS:
                        module.drivers[net_name(connection)] = (name, pin)
            module.pins[name] = (cell, pins)
    return {name: entry[0] for name, entry in modules.items()}


def trace(modules, module, chain_out):
    """Walks back from a scan output bit to a scan input bit and returns (length, parity, input index)."""
    length = 0
    parity = 0
    net = chain_out
    for _ in range(1_000_000):
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            return length, parity, int(match.group(1))
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net not in module.drivers:
            raise ValueError(f"{module.name}: net {net} has no driver")
        name, pin = module.drivers[net]
        cell, pins = module.pins[name]
        if cell in modules:
            port = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not port:
                raise ValueError(f"{module.name}: chain leaves {cell} {name} through {pin}")
            inner_length, inner_parity, inner_in = trace(modules, modules[cell], f"scan_out[{port.group(1)}]")
            length += inner_length
            parity ^= inner_parity
            net = pins[f"scan_in[{inner_in}]"]
        elif cell.startswith("SDF"):
            length += 1
            parity ^= pin == "QN"
            net = pins["SI"]
        elif re.match(r"(BUF|HB)", cell):
            net = pins["A"]
        elif re.match(r"(INV|CKINV)", cell):
            parity ^= 1
            net = pins["A"]
        else:
            raise ValueError(f"{module.name}: unexpected cell {cell} {name} on a chain")
    raise ValueError(f"{module.name}: chain through {chain_out} loops")


def count_flops(modules, module):
    count = 0
    for cell, _ in module.pins.values():
        if cell in modules:
            count += count_flops(modules, modules[cell])
        elif cell.startswith("SDF"):
            count += 1
    return count


def main():
    level, chains, paths = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
    try:
        modules = read_modules(paths)
    except ValueError as error:
        print(f"trace: {error}")
        return 1
    if level not in modules:
        print(f"trace: no module {level}")
        return 1
    status = 0
    on_chains = 0
    for chain in range(chains):
        try:
            length, parity, source = trace(modules, modules[level], f"scan_out[{chain}]")
        except ValueError as error:
            print(f"trace chain {chain}: {error}")
            status = 1
            continue
        if source != chain:
            print(f"trace chain {chain}: starts at scan_in[{source}]")
            status = 1
        print(f"trace chain {chain}: length {length}, parity {int(parity)}")
        on_chains += length

    flops = count_flops(modules, modules[level])
    print(f"trace: {on_chains} of {flops} scan flops on the chains")
    if on_chains != flops:
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
