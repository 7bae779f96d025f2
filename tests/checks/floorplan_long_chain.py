# Deliberate bad input: scan chains joined past the length limit
# expect: FAIL  scan chains: .*chain [0-9]+ holds [0-9]+ flops

import os

import odb

database = odb.read_db(odb.dbDatabase.create(), os.environ["BAD_INPUT_FROM"])
block = database.getChip().getBlock()
limit = int(os.environ["HJE_CHAIN_LIMIT"])


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def chain_flops(chain):
    """Scan flops of one chain, first to last, found from its scan output back through port buffers."""
    flops = []
    net = block.findBTerm(f"scan_out[{chain}]").getNet()
    while True:
        driver = driver_of(net)
        if driver is None:
            break
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            flops.append(inst)
            net = inst.findITerm("SI").getNet()
        else:
            net = inst.findITerm("A").getNet()
    return flops[::-1]


# Hang each chain's first flop on the previous chain's last one until the tail is past the limit
chain = 0
tail = chain_flops(0)
length = len(tail)
while length <= limit:
    chain += 1
    flops = chain_flops(chain)
    scan_input = flops[0].findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(tail[-1].findITerm("QN").getNet())
    tail = flops
    length += len(flops)
print(f"Joined chains 0 to {chain} into one of {length} flops")

odb.write_db(database, os.environ["BAD_INPUT_TO"])
