// ============================================================================
// clocks.v  PLLs, HyperRAM edge clock and domain resets
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */

module clocks (
    input  wire osc_clock,
    input  wire usb_pin_clock,
    input  wire board_reset_n,
    input  wire core_reset_request,
    input  wire usb_reset_request,
    input  wire hram_reset_request,

    output wire core_clock,
    output wire tx_pll_clock,
    output wire hram_eclk,
    output wire hram_clock,
    output wire usb_clock,

    output wire main_locked,
    output wire usb_locked,
    output wire platform_reset_n,
    output wire core_reset_n,
    output wire hram_reset_n,
    output wire usb_reset_n
);

    // ---- main PLL, upper right -------------------------------------------
    // 25 MHz reference, VCO 500 MHz: CLKOP 250, CLKOS 100, CLKOS2 50 and
    // CLKOS3 50 MHz.

    wire hram_pll_clock;

    (* FREQUENCY_PIN_CLKI  = "25.000000" *)
    (* FREQUENCY_PIN_CLKOP = "250.000000" *)
    (* FREQUENCY_PIN_CLKOS = "100.000000" *)
    (* FREQUENCY_PIN_CLKOS2 = "50.000000" *)
    (* FREQUENCY_PIN_CLKOS3 = "50.000000" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (10),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (2),
        .CLKOP_CPHASE     (1),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (10),
        .CLKOS2_CPHASE    (9),
        .CLKOS2_FPHASE    (0),
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (10),
        .CLKOS3_CPHASE    (9),
        .CLKOS3_FPHASE    (0)
    ) main_pll (
        .CLKI         (osc_clock),
        .CLKFB        (tx_pll_clock),
        .CLKOP        (tx_pll_clock),
        .CLKOS        (hram_pll_clock),
        .CLKOS2       (core_clock),
        .CLKOS3       (hram_clock),
        .LOCK         (main_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    // ---- USB PLL, upper left ---------------------------------------------
    // The feedback is taken after the global buffer, so the PLL takes out the
    // clock tree delay and the registered USB pins see a clock in phase with
    // the pin. Fed from CLKOP itself, nextpnr routes the feedback over fabric
    // wires ahead of the buffer and the pins see the tree delay.

    wire usb_pll_clock;

    (* FREQUENCY_PIN_CLKI  = "100.000000" *)
    (* FREQUENCY_PIN_CLKOP = "100.000000" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (1),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (5),
        .CLKOP_FPHASE     (0)
    ) usb_pll (
        .CLKI         (usb_pin_clock),
        .CLKFB        (usb_clock),
        .CLKOP        (usb_pll_clock),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (usb_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    DCCA usb_buffer (
        .CLKI (usb_pll_clock),
        .CE   (1'b1),
        .CLKO (usb_clock)
    );

    // ---- resets --------------------------------------------------------------

    assign platform_reset_n = board_reset_n && main_locked;

    clocks_reset core_reset (
        .clock         (core_clock),
        .async_reset_n (platform_reset_n && !core_reset_request),
        .reset_n       (core_reset_n)
    );

    clocks_reset usb_reset (
        .clock         (usb_clock),
        .async_reset_n (board_reset_n && usb_locked && !usb_reset_request),
        .reset_n       (usb_reset_n)
    );

    // ---- HyperRAM edge clock -------------------------------------------------
    // The hram gearbox clock comes from CLKOS3, in phase with CLKOS, instead
    // of a CLKDIVF. The right side has two dividers, one per edge clock
    // index, and nextpnr gives both bank 2 and bank 3 edge clock 0, so the
    // transmitter takes the only usable divider.

    ECLKSYNCB hram_edge_sync (
        .ECLKI (hram_pll_clock),
        .STOP  (1'b0),
        .ECLKO (hram_eclk)
    );

    clocks_reset hram_reset (
        .clock         (hram_clock),
        .async_reset_n (platform_reset_n && !hram_reset_request),
        .reset_n       (hram_reset_n)
    );

endmodule
