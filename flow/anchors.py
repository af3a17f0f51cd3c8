# ============================================================================
# anchors.py  block RAM and multiplier sites of the floorplan
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. Every DP16KD and MULT18X18D of the image
# gets a fixed site, so each lane, column bank and platform memory keeps its
# hard blocks together and the placer draws its logic to them. A hard block
# that no group claims stops the run, because a renamed memory would
# otherwise be placed without notice.

import re

# ---- site rows ---------------------------------------------------------------
# Block RAM rows Y22, Y46, Y70 and Y82 and multiplier rows Y10, Y34 and Y58
# each hold 13 blocks of four sites, starting at these columns.
BLOCK_X = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]


def ram_sites(row, blocks):
    return ["X%d/Y%d/EBR%d" % (BLOCK_X[b] + 2 * k, row, k)
            for b in blocks for k in range(4)]


def multiplier_sites(row, blocks):
    return ["X%d/Y%d/MULT18_%d" % (BLOCK_X[b] + offset, row, z)
            for b in blocks for offset, z in ((0, 0), (1, 1), (4, 4), (5, 5))]


def first_multiplier(row, blocks):
    return ["X%d/Y%d/MULT18_0" % (BLOCK_X[b], row) for b in blocks]


# ---- pinned memories ---------------------------------------------------------
# The rx bridge sits at the left end of row Y46 beside the receive pins of
# banks 7 and 6, the weight FIFO and weight output buffer at the right end of
# row Y22 beside the transmit pins of bank 2.
rx_sites = ["X4/Y46/EBR0", "X6/Y46/EBR1", "X8/Y46/EBR2", "X10/Y46/EBR3",
            "X13/Y46/EBR0", "X15/Y46/EBR1", "X17/Y46/EBR2", "X19/Y46/EBR3"]
pinned = {"receiver.bridge.memory.0.%d" % index: site for index, site in enumerate(rx_sites)}
pinned["transmitter.core.weight_fifo.memory.0.0"] = "X120/Y22/EBR3"
pinned["transmitter.core.weight_fifo.memory.0.1"] = "X118/Y22/EBR2"
pinned["subsystem.engine.output_frame.buffer.genblk1.single.storage.0.0"] = "X116/Y22/EBR1"
pinned["subsystem.engine.output_frame.buffer.genblk1.single.storage.0.1"] = "X114/Y22/EBR0"

# ---- groups ------------------------------------------------------------------
# Lanes 0 to 3 take three multiplier blocks each in row Y34 and lanes 4 to 7
# the same columns in row Y58, one block per binary32 multiplier. Each lane's
# q cache and d store sit in the block RAM row on its outer side, so row Y46
# between the two lane rows holds column banks 0 and 1 and the R store. Banks
# 2 to 4 fill row Y82. Banks 5 to 7 and the reference store take the sites
# left in rows Y22 and Y70, in row order.
LANE = r"subsystem\.engine\.lanes\[%d\]\."
BANK = r"subsystem\.memory\.banks\[%d\]\."
HYPERRAM = r"(dma|hyperram|replayer|tracer)\."

# Yosys names a flattened multiplier after a net it drives, which can lie in
# another unit (one of the trace writer's is named after the weight FIFO), so
# these are also matched by their source file.
HYPERRAM_SOURCE = r"rtl/platform/(dma_engine|replay_reader|trace_writer)\.v:"
RSQRT = r"subsystem\.engine\.pivot\.rsqrt\."

lane_columns = [[1, 2, 3], [4, 5, 6], [7, 8, 9], [10, 11, 12]]
groups = []
for column, blocks in enumerate(lane_columns):
    groups.append((LANE % column, "MULT18X18D", multiplier_sites(34, blocks)))
    groups.append((LANE % (column + 4), "MULT18X18D", multiplier_sites(58, blocks)))
    groups.append((LANE % column, "DP16KD", ram_sites(22, [b for b in blocks if b != 12])[:5]))
    groups.append((LANE % (column + 4), "DP16KD", ram_sites(70, blocks)[:5]))

groups += [
    (RSQRT,                          "MULT18X18D", multiplier_sites(10, [6, 7])),
    (HYPERRAM,                       "MULT18X18D", first_multiplier(10, [9, 10, 11, 12]),
     HYPERRAM_SOURCE),
    (BANK % 0,                       "DP16KD",     ram_sites(46, [2, 3, 4, 5])),
    (BANK % 1,                       "DP16KD",     ram_sites(46, [6, 7, 8, 9])),
    (r"subsystem\.engine\.store\.",  "DP16KD",     ram_sites(46, [10, 11])),
    (HYPERRAM,                       "DP16KD",     ram_sites(46, [12]) + ram_sites(82, [12])[:2]),
    (RSQRT,                          "DP16KD",     ram_sites(82, [12])[2:]),
    (BANK % 2,                       "DP16KD",     ram_sites(82, [0, 1, 2, 3])),
    (BANK % 3,                       "DP16KD",     ram_sites(82, [4, 5, 6, 7])),
    (BANK % 4,                       "DP16KD",     ram_sites(82, [8, 9, 10, 11])),
    (BANK % 5,                       "DP16KD",     None),
    (BANK % 6,                       "DP16KD",     None),
    (BANK % 7,                       "DP16KD",     None),
    (r"subsystem\.references\.",     "DP16KD",     None),
]

# ---- assignment --------------------------------------------------------------
def source(cell):
    for key, value in cell.attrs:
        if str(key) == "src":
            return value.as_string() if hasattr(value, "as_string") else str(value)
    return ""


hard = {}
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind in ("DP16KD", "MULT18X18D"):
        hard[name] = (cell, kind, source(cell))

sites = dict(pinned)
used = set(pinned.values())
remaining = []
for pattern, kind, group_sites, *file_pattern in groups:
    matcher = re.compile(pattern)
    file_matcher = re.compile(file_pattern[0]) if file_pattern else None
    names = sorted(name for name, (cell, cell_kind, cell_source) in hard.items()
                   if cell_kind == kind and name not in sites
                   and (matcher.match(name) or (file_matcher and file_matcher.search(cell_source))))
    if group_sites is None:
        remaining.append(names)
        continue
    if len(names) > len(group_sites):
        raise RuntimeError("anchors: %d %s cells for %d sites of %s"
                           % (len(names), kind, len(group_sites), pattern))
    for name, site in zip(names, group_sites):
        if site in used:
            raise RuntimeError("anchors: site %s given twice" % site)
        used.add(site)
        sites[name] = site

free = [site for row in (22, 46, 70, 82) for site in ram_sites(row, range(13)) if site not in used]
for names in remaining:
    for name in names:
        if not free:
            raise RuntimeError("anchors: no block RAM site left for %s" % name)
        site = free.pop(0)
        used.add(site)
        sites[name] = site

unplaced = sorted(name for name in hard if name not in sites)
if unplaced:
    raise RuntimeError("anchors: %d hard blocks in no group, first %s" % (len(unplaced), unplaced[0]))

for name, site in sites.items():
    hard[name][0].setAttr("BEL", site)
print("anchors: %d block RAMs and multipliers fixed" % len(sites))
