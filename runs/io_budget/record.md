# I/O timing budgets and the routed-image I/O check

Commits: 2f07e4d (`flow/io_check.py`), 189931b (the check in `flow/report.py`,
`flow/pnr.sh`, `make rx-io` and `make hram-io`) and the commit that adds this
record and section 5 of the clock and reset plan. The RTL is that of 5743d7c.
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Python 3.11.

nextpnr does not time the pads against their board clocks, the IDDRX2F capture,
the handover inside the gearing cells or the board side of the USB bridge.
Section 5 of the clock and reset plan now budgets each external interface, and
`flow/io_check.py` checks on a routed image what such an image can show: that
every port's gearing or I/O register is in the I/O logic of its pad, and that
the edge clocks, PLL references and primary clocks of the I/O logic come from
the sources of the plan on dedicated clock wires.

No full place and route was started. The check was run on the routed images of
e54b8cb (the image without the HyperRAM controller side, eighth run of
runs/full_image/record.md) and on the two I/O trials, which were placed and
routed again by `make rx-io` and `make hram-io`.

## What the check found

On both routed seeds of e54b8cb every port of the LPF passes, and every edge
clock and every primary clock of the I/O logic is on dedicated routing from the
planned source. One check fails on both seeds: the USB PLL takes its feedback
from CLKOP before the primary clock buffer, through two general routing wires,
while the pin registers run on the buffered net.

    usb    input and output register                   32  met
    usb    input register                               6  met
    usb    output register                              3  met
      usb PLL feedback from the I/O registers' primary clock         FAILED
    FAIL usb PLL feedback from the I/O registers' primary clock: CLKFB on
         usb_core_clock (from clocks.usb_pll.CLKOP, 2 general wires),
         registers on $glbnet$usb_core_clock

`clocks.v` connects CLKFB to the PLL output, and nextpnr inserts the DCCA after
that net, so the feedback never passes the clock tree. The PLL then does not
cancel the tree's insertion, and the pin registers see the bridge clock late.
With the assumed figures of section 5.4 the input hold margin is -2.300 ns, the
output setup margin 0.000 ns and the first write word's margin -2.170 ns on seed
42 and -3.440 ns on seed 11.

A trial tested the fix. A small top on the USB pins of the LPF (A6, E6, E7 and
eight data pins) had the USB PLL with the settings of `clocks.v`, a DCCA
instantiated on its CLKOP and CLKFB on the DCCA output. It was synthesized with
`flow/synth.sh` and routed by nextpnr-ecp5 on seed 7. nextpnr routed the
feedback from the primary clock network (`X1/Y5/JCLK0` to `JCLKFB3` to
`CLKFB_PLL`), the same wire class that clocks the top-bank I/O registers, and
the feedback check passed. The trial top was kept in the build folder and is
not committed, and `clocks.v` is unchanged.

| Routed image | Checks | Failed |
|---|---|---|
| e54b8cb seed 42 | 173 of 174 | USB PLL feedback |
| e54b8cb seed 11 | 173 of 174 | USB PLL feedback |
| `make rx-io` (seed 7) | 42 of 42 | none |
| `make hram-io` (seed 7) | 34 of 34 | none |
| USB feedback trial (seed 7) | feedback and primary clock checks met | the trial's own pins, see below |

The trial's data pins are inputs only and its RD_N register had no
`syn_useioff`, so the check failed those nine ports as expected: the data pins
lack the output register of the plan, and RD_N was placed in a slice
(`usb_rd_n_TRELLIS_FF_Q` at X69/Y2). Its result is used only for the feedback.

The trials reproduce their earlier figures: `make rx-io` gives rx_clock_div
237.25 MHz at 125 MHz with a hold bound of 0.533 ns and 15 of 15 summary checks;
`make hram-io` gives core_clock 150.06 and hram_clock 171.67 MHz at 50 MHz, no
hold violation and 21 of 21 summary checks.

## The check fails on bad input

Two copies of the seed 42 image were altered and checked against the e54b8cb
LPF. In the first, the input register of usb_rxf_n was taken out of its
SIOLOGIC and put in a slice flip-flop with the same connections. In the second,
the gearing of rx_data[3] was moved to the I/O logic of another pad. Both fail
with the planted fault named (the USB feedback failure is the one above):

    FAIL usb_rxf_n input register: no input register in the I/O cell
         X6/Y0/SIOLOGICA; the pad input feeds usb_rxf_n_fabric.DI
         (TRELLIS_FF at X7/Y2/SLICEA/FF0)
    172 passed, 2 failed

    FAIL rx_data[3] IDDRX2F: rx_data[3]$tr_io$IOL at X0/Y41/IOLOGICC, not in
         the I/O cell X0/Y38/IOLOGICC of the pad
    172 passed, 2 failed

`python3 flow/io_check.py --self-test` passes its good image and fails all ten
altered ones (11 of 11), and `python3 flow/report.py --self-test` passes 19 of
19, among them a routed image with a fabric register and a missing routed
image, which both fail the summary.

## The summary of a seed

`flow/report.py --routed` was run on the logs, reports and routed images of
e54b8cb seeds 42 and 11 with the LPF of that commit. The summaries keep their
format and gain one section and its checks:

    I/O cells and clock routing
      ...
      173 of 174 I/O checks passed

    FAIL transmitter.tx_clock setup
    FAIL I/O usb PLL feedback from the I/O registers' primary clock ...
    FAIL I/O cells and clock routing
    30 passed, 3 failed

The tx miss is the one already recorded for these seeds.

## Figures taken for the budgets

The FPGA figures used unchanged are the data sheet figures quoted in ECP5 and
ECP5-5G High-Speed I/O Interface, section 5.13: setup and hold of 0.32 ns each
for the centred x2 receive interface, and 0.16 ns either side of the clock for
the aligned x2 transmit interface. The DELAYF step of 25 ps is that of the
vendor's DELAYF simulation model and is marked assumed. The routed delay from
the USB registers to the data pins' tristate inputs is nextpnr's, 4.67 ns on
seed 42 and 5.94 ns on seed 11 of e54b8cb (the usb_core_clock to async line of
each summary). Every HyperRAM and USB bridge figure is assumed, because the
project names neither part and no timing table of either kind of part was
reached.

## Not checked

The budgets are arithmetic on the figures of section 5. No tool here checks the
eye, the delay drift, the handover windows of the gearing or the board side of
either bus, and nextpnr gives no delay for the primary clock tree, so the USB
margins rest on an assumed insertion of 2.0 to 3.5 ns. The complete image with
the HyperRAM controller side has not been routed, so the check has not run on
it. The fix of the USB feedback has not been made in `clocks.v` and has not been
run in the full image or the testbenches.
