# Sample receiver and weight transmitter out-of-context timing

Commit: 2986b92 (receiver and transmitter RTL), flow/ooc from 8a818b2.
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1.
Command: `make ooc-link`, which runs `flow/ooc/ooc.sh` on lvds_rx_core (receiver
logic behind the I/O cells, bridge FIFO write side included) and lvds_tx_core
(weight FIFO read side, encoder, framing) at `OOC_FREQ=167`, a third above the
125 MHz rx and tx clocks, seeds 1 to 4 side by side.

## Result

Both units meet 167 MHz on every seed. The figures below are Fmax of the 125 MHz
domain of each unit.

| Seed | lvds_rx_core (MHz) | lvds_tx_core tx_clock (MHz) |
|------|--------------------|-----------------------------|
| 1    | 193.99             | 174.00                      |
| 2    | 197.20             | 174.31                      |
| 3    | 187.65             | 177.24                      |
| 4    | 179.92             | 173.19                      |

Synthesis: lvds_rx_core LUT4 2,347, CCU2C 120, TRELLIS_FF 3,733; lvds_tx_core
LUT4 715, CCU2C 34, TRELLIS_FF 817, DP16KD 2. The bridge FIFO's eight block RAMs
sit in async_fifo on the read side and are outside the receiver core run.

## Transmitter after the reset change

The transmitter's reset was changed so that a core reset alone no longer clears the
encoders and the serializer, and the symbol registers reset to K28.5 (specification,
section 10). `make ooc-lvds_tx_core` was run again at 167 MHz on the working tree
before the commit that made the change. It meets 167 MHz on every seed. A first
version, which also cleared the head word register on a core reset, missed on three
seeds (165.4 to 169.4 MHz), so that register now follows the tx reset only.

| Seed | tx_clock before (MHz) | tx_clock after (MHz) |
|------|-----------------------|----------------------|
| 1    | 174.00                | 172.2                |
| 2    | 174.31                | 179.4                |
| 3    | 177.24                | 176.3                |
| 4    | 173.19                | 179.0                |

## Before and after

The first runs missed at 113 MHz (receiver) and 108 MHz (transmitter). Both
were brought over 167 MHz by adding pipeline registers inside the rx and tx
logic, with the line format at the ports unchanged. The earlier critical paths
were not kept in this record.

The receiver's worst path is now the link-fault flag:

    from   frame.symbol_time_TRELLIS_FF_Q_5
    to     link_fault_TRELLIS_FF_Q
    logic  2.48 ns in 21 cells
    route  3.08 ns in 20 nets

## Not checked

The I/O cells (DELAYF, IDDRX2F, ODDRX2F) are outside these runs and nextpnr does
not time the IDDRX2F capture itself. Hold was not examined out of context.
