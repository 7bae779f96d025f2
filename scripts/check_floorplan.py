# Floorplan and scan check

import os
import re
import sys

import odb

failures = []


def check(name, passed, detail):
    """Print one result and remember a failure."""
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_filler(inst):
    return inst.getMaster().getType() == "CORE_SPACER" or inst.getMaster().getName().startswith("FILLER")


def wire_layers(wire):
    """Layers that a routed net's wire uses, from its encoding."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layers.add(decoder.getLayer().getName())
        opcode = decoder.next()
    return layers


def master_area(master, block):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    """Follow a clock net up through buffers, inverters and clock gates to its port."""
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", name):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def trace_chain(block, chain):
    """Scan flops of one chain, from scan_out back to scan_in, through port buffers."""
    flops = []
    net = block.findBTerm(f"scan_out[{chain}]").getNet()
    source = block.findBTerm(f"scan_in[{chain}]").getNet()
    while net is not None and net.getName() != source.getName():
        driver = driver_of(net)
        if driver is None:
            return flops, "a net without a driver"
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            flops.append(inst)
            net = inst.findITerm("SI").getNet()
        elif re.match(r"(BUF|HB)", name):
            net = inst.findITerm("A").getNet()
        else:
            return flops, f"{inst.getName()} ({name}) on the chain"
        if len(flops) > 100000:
            return flops, "a loop"
    return flops, None


def main():
    results = os.environ["RESULTS_DIR"]
    placed_path = os.environ.get("HJE_CHECK_DB", os.path.join(results, "3_place.odb"))
    synth_path = os.path.join(results, "1_synth.odb")
    outline = os.environ.get("HJE_OUTLINE", "").split()
    aspect = float(os.environ["HJE_ASPECT"])
    target = float(os.environ["HJE_UTILIZATION"])
    print(f"Checking {placed_path}")

    placed_db = odb.read_db(odb.dbDatabase.create(), placed_path)
    block = placed_db.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    core_area = microns(block, core.dx()) * microns(block, core.dy())

    # Outline
    if outline:
        expected = [float(value) for value in outline]
        passed = abs(width - expected[0]) < 0.01 and 0 <= expected[1] - height < 0.28
        check("outline", passed, f"die {width:.3f} x {height:.3f} um for the given {expected[0]:.3f} x {expected[1]:.3f}")
    else:
        check("outline", abs(width / height - aspect) < 0.005, f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1")

    # Utilization on the synthesized netlist and placed
    synth_db = odb.read_db(odb.dbDatabase.create(), synth_path)
    synth_block = synth_db.getChip().getBlock()
    synth_area = sum(master_area(inst.getMaster(), synth_block) for inst in synth_block.getInsts())
    synth_utilization = 100 * synth_area / core_area
    if outline:
        low, high = target, target / 0.9 + 1.5
    else:
        low, high = target - 0.5, target + 0.5
    check("synthesized utilization", low <= synth_utilization <= high,
          f"{synth_utilization:.1f}% (cells and macros over the core), expected {low:.1f} to {high:.1f}")
    placed_area = sum(master_area(inst.getMaster(), block) for inst in block.getInsts() if not is_filler(inst))
    placed_utilization = 100 * placed_area / core_area
    stage = "final" if any(is_filler(inst) for inst in block.getInsts()) else "placed"
    check(f"{stage} utilization", placed_utilization - synth_utilization <= 12,
          f"{placed_utilization:.1f}% without fill, {placed_utilization - synth_utilization:.1f} points over synthesis")

    # Macros: orientation, edges, keep-outs
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = [inst for inst in macros if re.search(r"u_bump\d.*u_count", inst.getName())]
    directories = [inst for inst in macros if "u_directory" in inst.getName()]
    banks = [inst for inst in macros if re.search(r"u_bank_tile\d.*u_bank", inst.getName())]
    check("macro count", (len(counts), len(directories), len(banks)) == (4, 1, 8),
          f"{len(counts)} count memories, {len(directories)} directory, {len(banks)} banks")
    wrong = [inst.getName() for inst in counts if inst.getOrient() != "R0"]
    check("count memory orientation", not wrong, "R0, pins facing west" if not wrong else f"not R0: {wrong}")
    wrong = [inst.getName() for inst in directories if inst.getOrient() != "MY"]
    check("directory orientation", not wrong, "MY, pins facing the bank field" if not wrong else f"not MY: {wrong}")
    for row_name, edge in (("south", core.yMin()), ("north", core.yMax())):
        row = sorted((inst for inst in banks if abs((inst.getBBox().yMin() if row_name == "south" else inst.getBBox().yMax()) - edge)
                      <= 48), key=lambda inst: inst.getBBox().xMin())
        orientations = [inst.getOrient() for inst in row]
        channels = [microns(block, row[index + 1].getBBox().xMin() - row[index].getBBox().xMax())
                    for index in (0, 2) if index + 1 < len(row)]
        passed = orientations == ["MY", "R0", "MY", "R0"] and all(channel >= 20 for channel in channels)
        check(f"{row_name} bank row", passed,
              f"{orientations} flush with the core edge, channels {[round(channel, 1) for channel in channels]} um")
    keep_out = block.getDbUnitsPerMicron()
    crowded = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in macros:
            box = macro.getBBox()
            if (cell.xMax() > box.xMin() - keep_out and cell.xMin() < box.xMax() + keep_out
                    and cell.yMax() > box.yMin() - keep_out and cell.yMin() < box.yMax() + keep_out):
                crowded.append(f"{inst.getName()} by {macro.getName()}")
    check("macro keep-outs", not crowded,
          "no cell within 1 um of a macro" if not crowded else f"{len(crowded)} cells within 1 um: {crowded[:3]}")

    # Pin sides and layers
    sides = [
        (r"s_axis_", "west"),
        (r"m_axis_", "east"),
        (r"(paddr|psel|penable|pwrite|pwdata|pstrb|prdata|pready|pslverr|irq)", "north"),
        (r"(clk|pclk|rst_n|presetn|scan_)", "south"),
    ]
    reference_height = width / aspect
    misplaced = []
    signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signal_ports:
        name = bterm.getName()
        side = next(side for pattern, side in sides if re.match(pattern, name))
        pins = bterm.getBPins()
        if not pins:
            misplaced.append(f"{name} unplaced")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        x = microns(block, (box.xMin() + box.xMax()) / 2)
        y = microns(block, (box.yMin() + box.yMax()) / 2)
        found = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not found[side]:
            misplaced.append(f"{name} not on the {side} edge")
        elif layer not in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
            misplaced.append(f"{name} on {layer}")
        elif side in ("west", "east") and y > 0.85 * reference_height:
            misplaced.append(f"{name} above the lower 85%")
        elif side == "north" and not 0.1875 * width <= x <= 0.4375 * width:
            misplaced.append(f"{name} outside the center region")
        elif name == "clk" and abs(x - 0.3125 * width) > 3:
            misplaced.append(f"clk at x {x:.1f} um")
    check("pin sides", not misplaced, f"{len(signal_ports)} pins on their edges and layers"
          if not misplaced else "; ".join(misplaced[:5]) + f" ({len(misplaced)} in all)")

    # Scan chains
    chain_count = int(os.environ["HJE_CLOCK_CHAINS"]) + 1
    limit = int(os.environ["HJE_CHAIN_LIMIT"])
    lengths = []
    problems = []
    on_chains = 0
    for chain in range(chain_count):
        flops, problem = trace_chain(block, chain)
        if problem:
            problems.append(f"chain {chain}: {problem}")
        clocks = {clock_port(flop.findITerm("CLK").getNet()) for flop in flops}
        expected = {"pclk"} if chain == chain_count - 1 else {"clk"}
        if clocks != expected:
            problems.append(f"chain {chain} clocked by {sorted(clock for clock in clocks if clock)}")
        if not 0 < len(flops) <= limit:
            problems.append(f"chain {chain} holds {len(flops)} flops")
        lengths.append(len(flops))
        on_chains += len(flops)
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    if on_chains != scan_flops:
        problems.append(f"{scan_flops - on_chains} scan flops on no chain")
    core_lengths = lengths[:-1]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk chains hold {min(core_lengths)} to {max(core_lengths)} flops")
    check("scan chains", not problems,
          f"{chain_count} chains, clk {min(core_lengths)} to {max(core_lengths)} flops, pclk {lengths[-1]}, limit {limit}"
          if not problems else "; ".join(problems[:5]))

    # Routing layers
    layers = (os.environ.get("MIN_ROUTING_LAYER"), os.environ.get("MAX_ROUTING_LAYER"))
    high_signal = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
                   and net.getWire() is not None
                   and wire_layers(net.getWire()) & {"M8", "M9"}]
    check("routing layers", layers[1] == "M7" and layers[0] in ("M1", "M2") and not high_signal,
          f"signals on {layers[0]} to {layers[1]}, none on M8 or M9" if not high_signal else f"on M8 or M9: {high_signal[:3]}")

    # Threshold voltage share
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_filler(inst)]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    check("SLVT share", slvt <= 0.32 * len(cells), f"{slvt} of {len(cells)} cells, {100 * slvt / len(cells):.1f}%")

    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: pass")


main()
