# ============================================================================
# anchors.py  platform block RAMs fixed beside their pins
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. The rx bridge sits at the left end of row
# Y46, next to the receive pins of banks 7 and 6, and the weight FIFO and the
# weight output buffer at the right end of row Y22, next to the transmit pins
# of bank 2. A missing cell stops the run, because a renamed memory would
# otherwise leave the placement unconstrained without notice.

anchors = {}

# ---- rx bridge, row Y46 left -----------------------------------------------
rx_sites = ["X4/Y46/EBR0", "X6/Y46/EBR1", "X8/Y46/EBR2", "X10/Y46/EBR3",
            "X13/Y46/EBR0", "X15/Y46/EBR1", "X17/Y46/EBR2", "X19/Y46/EBR3"]
for index, site in enumerate(rx_sites):
    anchors["receiver.bridge.memory.0.%d" % index] = site

# ---- weight FIFO and weight output, row Y22 right --------------------------
anchors["transmitter.core.weight_fifo.memory.0.0"] = "X120/Y22/EBR3"
anchors["transmitter.core.weight_fifo.memory.0.1"] = "X118/Y22/EBR2"
anchors["subsystem.engine.output_frame.buffer.genblk1.single.storage.0.0"] = "X116/Y22/EBR1"
anchors["subsystem.engine.output_frame.buffer.genblk1.single.storage.0.1"] = "X114/Y22/EBR0"

placed = 0
for name, cell in ctx.cells:
    if name in anchors:
        cell.setAttr("BEL", anchors[name])
        placed += 1

if placed != len(anchors):
    raise RuntimeError("anchors: %d of %d block RAMs found" % (placed, len(anchors)))
print("anchors: %d block RAMs fixed" % placed)
