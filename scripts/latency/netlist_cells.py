#!/usr/bin/env python3
"""Checks the two netlists for the probe points and sorts out their cell models."""
import re
import sys
from pathlib import Path

# sequential cell families and the check macros of cell_check.sv
FAMILIES = [
    (r"SDFHx", "SDFH"),
    (r"SDFLx", "SDFL"),
    (r"DFFASRHQNx", "DFFASRHQN"),
    (r"DFFHQNx", "DFFHQN"),
    (r"DFFLQNx", "DFFLQN"),
    (r"DFFHQx", "DFFHQ"),
    (r"DFFLQx", "DFFLQ"),
    (r"DLLx", "DLL"),
    (r"DHLx", "DHL"),
    (r"ICGx", "ICG"),
]

CLUSTER_PORTS = {
    "clk": ("input", 1),
    "rst_n": ("input", 1),
    "lnk_valid": ("input", 1),
    "lnk_kind": ("input", 2),
    "lnk_dest": ("input", 4),
    "lnk_up": ("output", 1),
    "res_valid": ("output", 4),
    "res_data": ("output", 256),
}

TILE_PORTS = {
    "clk": ("input", 1),
    "res_valid": ("output", 1),
    "res_data": ("output", 64),
}

ICG_PINS = {"CLK", "ENA", "SE", "GCLK"}


def fail(message):
    print(f"LATENCY FAIL: {message}")
    sys.exit(1)


def read_modules(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(2)
    return modules


def parse_module(body):
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\b\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            width = 1
            if declaration.group(2):
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
            for name in declaration.group(5).split(","):
                ports[name.strip()] = (declaration.group(1), width)
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if instance and instance.group(1) not in ("wire", "assign", "reg", "supply0", "supply1"):
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", instance.group(3), re.S))
            instances.append((instance.group(1), instance.group(2).lstrip("\\"), pins))
    return ports, instances


def check_ports(ports, wanted, where):
    for name, (direction, width) in wanted.items():
        if name not in ports:
            fail(f"{where} has no port {name}, which a probe reads")
        if ports[name] != (direction, width):
            fail(f"{where} port {name} is {ports[name][0]} of {ports[name][1]} bits, "
                 f"expected {direction} of {width}")


def check_pins(instance, names, where):
    kind, name, pins = instance
    for pin in names:
        if not pins.get(pin):
            fail(f"{where}: {kind} {name} has no connection on pin {pin}, which a probe reads")


def main(work, cells_path, tile_path, cluster_path, macro_paths):
    tile_modules = read_modules(tile_path)
    cluster_modules = read_modules(cluster_path)
    if list(tile_modules) != ["npu_tile"]:
        fail(f"{tile_path} should hold the module npu_tile alone, it holds {sorted(tile_modules) or 'none'}")
    if list(cluster_modules) != ["npu_cluster"]:
        fail(f"{cluster_path} should hold the module npu_cluster alone, it holds {sorted(cluster_modules) or 'none'}")

    # probe points
    tile_ports, tile_instances = parse_module(tile_modules["npu_tile"])
    cluster_ports, cluster_instances = parse_module(cluster_modules["npu_cluster"])
    check_ports(tile_ports, TILE_PORTS, "npu_tile")
    check_ports(cluster_ports, CLUSTER_PORTS, "npu_cluster")

    banks = {instance[1]: instance for instance in tile_instances if instance[0] == "fakeram_256x64"}
    wanted_banks = {f"g_bank[{bank}].u_bank/u_ram" for bank in range(4)}
    if set(banks) != wanted_banks:
        fail(f"npu_tile feature banks are {sorted(banks) or 'none'}, expected {sorted(wanted_banks)}")
    for instance in banks.values():
        check_pins(instance, ("clk", "ce_in", "we_in"), "npu_tile")

    tiles = {instance[1]: instance for instance in cluster_instances if instance[0] == "npu_tile"}
    wanted_tiles = {f"u_tile{tile}" for tile in range(4)}
    if set(tiles) != wanted_tiles:
        fail(f"npu_cluster tiles are {sorted(tiles) or 'none'}, expected {sorted(wanted_tiles)}")
    for instance in tiles.values():
        check_pins(instance, ("clk", "res_valid", "res_data"), "npu_cluster")

    # cell models
    models = read_modules(cells_path)
    macro_models = {}
    for path in macro_paths:
        macro_models.update(read_modules(path))
    used = {}
    for kind, name, pins in tile_instances + cluster_instances:
        used.setdefault(kind, []).append(pins)
    used.pop("npu_tile")

    stubs = []
    for kind in sorted(used):
        if kind in models or kind in macro_models:
            continue
        pin_names = set().union(*(pins.keys() for pins in used[kind]))
        if not pin_names:
            stubs.append(f"module {kind} ();\nendmodule\n")
        elif kind.startswith("ICGx") and pin_names <= ICG_PINS and "ICGx1_ASAP7_75t_L" in macro_models:
            # Other ICG sizes have the same function, so they reuse the ICGx1 model.
            stubs.append(f"module {kind} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"  ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                         f"endmodule\n")
        else:
            fail(f"no simulation model for cell {kind} ({len(used[kind])} instances)")
    Path(work, "stubs.v").write_text("".join(stubs))

    # sequential cells to check
    checks = []
    for kind in sorted(used):
        if kind in macro_models and not kind.startswith("ICGx"):
            continue
        family = next((macro for prefix, macro in FAMILIES if kind.startswith(prefix)), None)
        if family:
            checks.append(f"`{family}({kind})\n")
        elif "always" in models.get(kind, ""):
            fail(f"cell {kind} is sequential, but the cell check knows no behaviour for it")
    if not checks:
        fail("the netlists use no sequential cell")
    Path(work, "cell_list.svh").write_text("".join(checks))

    instances = sum(len(pins) for pins in used.values())
    print(f"Netlists: {instances} cell and macro instances of {len(used)} kinds, probe ports and pins present")
    print(f"Sequential cells to check: {', '.join(line[line.index('(') + 1:-2] for line in checks)}")
    if stubs:
        print(f"Written without a Liberty model: {', '.join(stub.split()[1] for stub in stubs)}")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        fail("usage: netlist_cells.py WORK CELLS TILE_NETLIST CLUSTER_NETLIST MACRO...")
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
