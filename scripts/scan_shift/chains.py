import argparse
import json
import re
import sys

from netlist import Nets, model_outputs, read_modules

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
CHAIN_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICGx")

ICG_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def fail(message):
    sys.exit(message)


def used_cells(modules):
    cells = {}
    for module in modules.values():
        for cell, pins in module.instances.values():
            entry = cells.setdefault(cell, [0, 0])
            entry[0] += 1
            entry[1] += bool(pins)
    return cells


# cells without a Liberty function: clock gates get a latch model, port-less
# physical cells an empty module, and named macros are left to the caller
def write_models(arguments):
    modules = read_modules(arguments.netlist)
    defined = set(model_outputs(arguments.models)) | set(modules)
    cells = used_cells(modules)
    for name in arguments.cell:
        cells.setdefault(name, [1, 1])
    text = []
    for cell in sorted(cells):
        count, connected = cells[cell]
        if cell in defined or cell in arguments.external:
            continue
        if CLOCK_GATE.match(cell):
            text.append(ICG_MODEL.format(name=cell))
        elif connected == 0:
            text.append(f"module {cell}();\nendmodule\n")
        else:
            fail(f"no simulation model for cell {cell} ({count} instances)")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))


def trace_module(module, outputs, blocks):
    nets = Nets(module)
    drivers = {}
    flops = []
    for instance, (cell, pins) in module.instances.items():
        if "SI" in pins:
            flops.append(instance)
        if cell in blocks:
            block = blocks[cell]
            for pin, bits in pins.items():
                if block["module"].ports.get(pin) != "output":
                    continue
                for name, net in zip(block["module"].bits(pin), bits):
                    drivers[nets.find(net)] = (instance, name)
            continue
        for pin in outputs.get(cell, ()):
            for net in pins.get(pin, []):
                drivers[nets.find(net)] = (instance, pin)
    inputs = {}
    for port, kind in module.ports.items():
        if kind == "input":
            for bit in module.bits(port):
                inputs[nets.find(bit)] = bit

    def pin_net(instance, pin):
        cell, pins = module.instances[instance]
        if cell in blocks:
            name = pin.partition("[")[0]
            bits = blocks[cell]["module"].bits(name)
            return nets.find(pins[name][bits.index(pin)])
        return nets.find(pins[pin][0])

    def source(net):
        while net in drivers and BUFFER.match(module.instances[drivers[net][0]][0]):
            net = pin_net(drivers[net][0], "A")
        return inputs.get(net, net)

    scan_outs = sorted(module.bits("scan_out"), key=lambda bit: int(bit[9:-1]))
    chains = []
    visits = {}
    for port in scan_outs:
        index = int(port[9:-1])
        chain = {"index": index, "length": 0, "inversions": 0, "members": [], "nets": [], "errors": []}
        net = nets.find(port)
        while True:
            if net in inputs:
                chain["start"] = inputs[net]
                if inputs[net] != f"scan_in[{index}]":
                    chain["errors"].append(f"starts at {inputs[net]}")
                break
            if net.startswith("1'b"):
                chain["errors"].append(f"starts at constant {net}")
                break
            if net not in drivers:
                chain["errors"].append(f"net {net} has no driver")
                break
            instance, pin = drivers[net]
            cell = module.instances[instance][0]
            if cell in blocks:
                name, _, bit = pin.partition("[")
                inner = blocks[cell]["chains"][int(bit.rstrip("]"))]
                if name != "scan_out":
                    chain["errors"].append(f"passes through {instance}.{pin}")
                    break
                member = f"{instance}/chain{inner['index']}"
                visits[member] = visits.get(member, 0) + 1
                if visits[member] > 1:
                    chain["errors"].append(f"partition chain {member} seen twice")
                    break
                chain["length"] += inner["length"]
                chain["inversions"] += inner["inversions"]
                chain["members"].append(member)
                net = pin_net(instance, f"scan_in[{inner['index']}]")
            elif pin == "QN" and "SI" in module.instances[instance][1]:
                visits[instance] = visits.get(instance, 0) + 1
                if visits[instance] > 1:
                    chain["errors"].append(f"flop {instance} seen twice")
                    break
                chain["length"] += 1
                chain["inversions"] += 1
                chain["members"].append(instance)
                chain["nets"].append(net)
                net = pin_net(instance, "SI")
            elif BUFFER.match(cell):
                net = pin_net(instance, "A")
            elif INVERTER.match(cell):
                chain["inversions"] += 1
                net = pin_net(instance, "A")
            elif CHAIN_GATE.match(cell) and not chain["members"]:
                if source(pin_net(instance, "B")) != "test_mode":
                    chain["errors"].append(f"end gate {instance} is not enabled by test_mode")
                net = pin_net(instance, "A")
            else:
                chain["errors"].append(f"passes through {cell} {instance}.{pin}")
                break
        chain["parity"] = chain["inversions"] % 2
        chain["members"].reverse()
        chain["nets"].reverse()
        chains.append(chain)
    for instance, (cell, pins) in module.instances.items():
        if cell in blocks:
            flops.extend(f"{instance}/chain{inner['index']}" for inner in blocks[cell]["chains"])
    orphans = [flop for flop in flops if flop not in visits]
    count = len([flop for flop in flops if "/" not in flop])
    count += sum(blocks[cell]["flops"] for cell, pins in module.instances.values() if cell in blocks)
    return {"chains": chains, "flops": count, "orphans": orphans, "module": module}


def trace(arguments):
    outputs = model_outputs(arguments.models)
    blocks = {}
    if arguments.partition:
        partition = read_modules([arguments.partition])["mwl_partition"]
        blocks["mwl_partition"] = trace_module(partition, outputs, {})
    modules = read_modules([arguments.netlist])
    if arguments.block not in modules:
        fail(f"{arguments.netlist} holds no module {arguments.block}")
    result = trace_module(modules[arguments.block], outputs, blocks)

    errors = []
    for level, traced in [("partition", blocks.get("mwl_partition")), (arguments.block, result)]:
        if not traced:
            continue
        for chain in traced["chains"]:
            errors.extend(f"{level} chain {chain['index']} {error}" for error in chain["errors"])
        if traced["orphans"]:
            errors.append(f"{level}: {len(traced['orphans'])} scan flops or partition chains on no chain, "
                          f"first {traced['orphans'][0]}")
        if traced["flops"] == 0:
            errors.append(f"{level}: no scan flops")

    print(f"{'chain':>5} {'start':>12} {'flops':>6} {'parity':>6}")
    for chain in result["chains"]:
        print(f"{chain['index']:>5} {chain.get('start', '-'):>12} {chain['length']:>6} {chain['parity']:>6}")
    flops = result["flops"]
    print(f"scan flops: {flops}")
    for error in errors:
        print(f"error: {error}")

    report = {
        "block": arguments.block,
        "flops": flops,
        "errors": errors,
        "chains": [{key: chain[key] for key in ("index", "length", "parity", "members", "nets", "errors")}
                   for chain in result["chains"]],
    }
    with open(arguments.out, "w") as handle:
        json.dump(report, handle, indent=1)

    # testbench instance: clocks, scan ports, resets released, every other input at 0
    module = result["module"]
    lines = []
    for port, kind in module.ports.items():
        if port in ("clk", "hclk"):
            value = "clk"
        elif port in ("rst_n", "hresetn", "scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif kind == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    with open(arguments.instance, "w") as handle:
        handle.write(f"  {arguments.block} dut (\n" + ",\n".join(lines) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--netlist", action="append", default=[])
    models.add_argument("--models", action="append", default=[])
    models.add_argument("--cell", action="append", default=[])
    models.add_argument("--external", action="append", default=[])
    models.add_argument("--out", required=True)
    chains = commands.add_parser("trace")
    chains.add_argument("--block", required=True)
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--partition")
    chains.add_argument("--models", action="append", default=[])
    chains.add_argument("--out", required=True)
    chains.add_argument("--instance", required=True)
    arguments = parser.parse_args()
    if arguments.command == "models":
        write_models(arguments)
    else:
        trace(arguments)


if __name__ == "__main__":
    main()
