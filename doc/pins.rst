Pin and bank plan
=================

Every top-level port has a ball and an I/O standard in syn/pms_top.lpf. The
file is written by syn/pinplan.py from the Trellis database of the
LFE5U-85F in CABGA554, so a change of plan is made in the script and the LPF
is generated again. The script checks that every LVCMOS port sits in a bank
of its voltage, that no LVDS input sits on the top or bottom edge or in a
3.3 V bank, and that the channels keep to their side. The design has no LVDS
input: the backplane pairs end in a board receiver (Backplane reference and
start trigger, below).

Banks
-----

The pin-electronics connector faces the left and right sides, whose banks
run at 3.3 V. The SRAM and the PHY share 2.5 V on the top and bottom banks.
Bank 8 holds the configuration flash at 3.3 V.

* Left (banks 7 and 6) carries channels 0 to 15 (groups 0 and 1), the
  reference, the start trigger, the 50 MHz oscillator and the slot ID.
* Right (banks 2 and 3) carries channels 16 to 31 (groups 2 and 3), the two
  trigger outputs and the two LEDs.
* Top (banks 0 and 1) carries the SRAM and the RGMII receive side.
* Bottom bank 4 carries RGMII transmit, MDC, MDIO and the PHY reset.
* Bottom bank 8 carries the flash and the PROGRAMN drive.

The counts below are balls used against balls bonded in this package.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Ports
     - Balls used
     - Available
   * - 0
     - top
     - 2.5 V
     - 32
     - 32
     - 32
   * - 1
     - top
     - 2.5 V
     - 37
     - 37
     - 40
   * - 2
     - right
     - 3.3 V
     - 32
     - 32
     - 32
   * - 3
     - right
     - 3.3 V
     - 36
     - 36
     - 48
   * - 4
     - bottom
     - 2.5 V
     - 9
     - 9
     - 14
   * - 6
     - left
     - 3.3 V
     - 41
     - 41
     - 48
   * - 7
     - left
     - 3.3 V
     - 30
     - 30
     - 32
   * - 8
     - bottom
     - 3.3 V
     - 6
     - 6
     - 13

By side, the left uses 71 of 80 balls, the right 68 of 80, the top 69 of
72, bank 4 uses 9 of 14 and bank 8 uses 6 of 13. The 223 port bits take 223
of the 259 user balls.

Clock and special pins
----------------------

* ``ref_in`` is on C2, the true side of ULC_GPLL0 in bank 7, so it reaches
  PLL A on the dedicated input. PLL A is pinned to the upper-left PLL site,
  because that is the only site with the dedicated route and PLL B would
  otherwise be placed there. PLL B (upper right) takes the reference from the
  same pad through the fabric, where its delay does not matter. The ball's
  I/O register cannot be used while the ball feeds a PLL, so the phase
  counter samples the reference in a flop pinned to slice X2/Y11, beside
  C2. A move of ``ref_in`` needs that site moved with it.
* ``osc_50m`` is on W2, LLC_GPLL0T_IN in bank 6, so it feeds PLL C (pinned
  to the lower-left site) on the dedicated input and the ``ctl_clk`` global.
  W3 stays free for a single-ended signal.
* ``rgmii_rxc`` is on A12, PCLKT0_0 in bank 0, a primary clock input.
  ``rgmii_rx_ctl`` and ``rgmii_rxd`` take the nearest bank 0 balls.
* ``ref_in`` (C2) and ``trig_in`` (C4) are LVCMOS33 inputs driven by the
  board's LVDS receiver (next section). C1 and C3, their former complement
  balls, are free.

Each channel takes the four balls of one I/O row (pads A to D), in the order
drive, enable, comparator high and comparator low, so the four I/O registers
of a channel sit together. ``syn/check_io_registers.py`` checks in a packed or
routed design that each channel register is in its ball's I/O cell
(Interface timing budgets, I/O cells).

Backplane reference and start trigger
-------------------------------------

The backplane carries the reference and the start trigger as LVDS pairs. A
receiver on the board, with a 3.3 V supply and both pairs in one package,
terminates them and drives ``ref_in`` and ``trig_in`` as LVCMOS33 into
bank 7. The FPGA takes no differential input.

The pairs were first planned as LVDS inputs in bank 7. Whether the device's
LVDS input buffer may be used in a bank at a VCCIO of 3.3 V could not be
settled: the ECP5 and ECP5-5G sysI/O Usage Guide, the family's I/O guide, is
reachable here only as its overview of the I/O banks and differential
pairs, which does not state the VCCIO that an LVDS input needs. No bank of a
lower VCCIO can take the pair either:

* Every 2.5 V bank is on the top or bottom edge. The Trellis database has a
  differential input setting (``INPUT_LVDS``) only in the I/O tiles of the
  left and right edges; the top and bottom tiles offer single-ended inputs
  and differential outputs.
* With an LVDS input on A2 (ULC_GPLL1T_IN, bank 0), nextpnr 0.11.1 places
  and routes a small test design and then stops while writing the
  configuration with ``Pseudo-differential IO ... must be output``. An LVDS
  input on AA22 (bank 4) gets a configuration, which ecppack refuses with
  ``cannot set INPUT_LVDS``. On C2 and C4 both tools finish.
  ``make test-lvds`` (syn/lvds_selftest) repeats this with one input flop
  on C4, A2 and AA22 and fails unless only C4 gives a bitstream.
* The left and right banks carry the channels at 3.3 V.

A board receiver settles the question without moving a ball: C2 stays the
dedicated input of PLL A and C4 keeps the trigger beside it. Its cost is
that the receiver's delay lies ahead of the pad that PLL A aligns
``pin_clk`` to:

* The pin grid lags the backplane reference by the receiver's propagation
  delay. The trigger passes through the same package, so its window at
  reference phase 2 moves with the reference and shrinks only by the skew
  between the two channels (Sizes and margins, Start trigger window).
* The spread of that delay from board to board offsets one board's edge
  grid against another's by the same amount. The number of ticks from the
  accepted trigger to the first edge does not change.

Both figures are to be taken from the data sheet of the receiver the board
uses. Until then they are assumed: a channel-to-channel skew of at most
0.5 ns and a board-to-board spread of the propagation delay of at most 1 ns.
The board's LVDS termination is in the receiver or beside it.

``syn/check_constraints.py`` refuses an LVDS port in a 3.3 V bank, off the
left and right edges, on the complement pad of a pair, or with another port
on its complement ball, and ``syn/pinplan.py`` refuses a plan with LVDS on
the top or bottom or in a 3.3 V bank. Such a plan fails in CI instead of
after a full place and route.

Configuration pins in bank 8
----------------------------

The dedicated configuration pins (CCLK, PROGRAMN, INITN, DONE, CFG and JTAG)
are not user I/O and are not in the package's list. Every bank 8 user ball is
dual-purpose. The flash uses the balls that the configuration engine uses in
master SPI mode (SN/CSN, D0 to D3), so the fabric reaches the same device
that the image is loaded from, and its clock goes through ``USRMCLK`` to
CCLK. The script keeps every other pin with a master SPI role (HOLDN, DOUT,
WRITEN, CS1N) free, and ``programn_out`` takes AA1 (D7), which is only used
in parallel configuration modes. It is an open-drain output, released except
during a reboot pulse, and the board pulls PROGRAMN up.

Channels
--------

.. list-table::
   :header-rows: 1

   * - Channel
     - Group
     - Bank
     - Drive
     - Enable
     - Comp high
     - Comp low
   * - 0
     - 0
     - 7
     - D4
     - D3
     - B1
     - B3
   * - 1
     - 0
     - 7
     - D2
     - E1
     - E3
     - D1
   * - 2
     - 0
     - 7
     - F2
     - F1
     - E4
     - F3
   * - 3
     - 0
     - 7
     - F5
     - F4
     - H5
     - H6
   * - 4
     - 0
     - 7
     - J6
     - K6
     - H4
     - L5
   * - 5
     - 0
     - 7
     - K5
     - J4
     - M6
     - M4
   * - 6
     - 0
     - 7
     - K4
     - L4
     - N6
     - N5
   * - 7
     - 0
     - 6
     - H3
     - J3
     - H2
     - H1
   * - 8
     - 1
     - 6
     - K2
     - J1
     - K3
     - L3
   * - 9
     - 1
     - 6
     - L2
     - M1
     - K1
     - L1
   * - 10
     - 1
     - 6
     - N1
     - N2
     - N3
     - M3
   * - 11
     - 1
     - 6
     - P4
     - P5
     - P6
     - N4
   * - 12
     - 1
     - 6
     - R4
     - T5
     - R6
     - T4
   * - 13
     - 1
     - 6
     - V4
     - U5
     - U6
     - U4
   * - 14
     - 1
     - 6
     - W4
     - V6
     - W5
     - W6
   * - 15
     - 1
     - 6
     - T3
     - U3
     - R3
     - P3
   * - 16
     - 2
     - 2
     - C25
     - C26
     - C23
     - C24
   * - 17
     - 2
     - 2
     - D23
     - D24
     - B26
     - B24
   * - 18
     - 2
     - 2
     - D25
     - E26
     - E24
     - D26
   * - 19
     - 2
     - 2
     - F25
     - F26
     - E23
     - F24
   * - 20
     - 2
     - 2
     - F22
     - F23
     - H22
     - H21
   * - 21
     - 2
     - 2
     - J21
     - K21
     - H23
     - L22
   * - 22
     - 2
     - 2
     - K22
     - J23
     - M21
     - M23
   * - 23
     - 2
     - 2
     - K23
     - L23
     - N21
     - N22
   * - 24
     - 3
     - 3
     - H24
     - J24
     - H25
     - H26
   * - 25
     - 3
     - 3
     - K25
     - J26
     - K24
     - L24
   * - 26
     - 3
     - 3
     - L25
     - M26
     - K26
     - L26
   * - 27
     - 3
     - 3
     - N26
     - N25
     - N24
     - M24
   * - 28
     - 3
     - 3
     - P23
     - P22
     - P21
     - N23
   * - 29
     - 3
     - 3
     - R23
     - T22
     - R21
     - T23
   * - 30
     - 3
     - 3
     - V23
     - U22
     - U21
     - U23
   * - 31
     - 3
     - 3
     - W23
     - V21
     - W22
     - W21

Other ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Balls, from bit 0
     - Bank
     - I/O type
     - Ball function
   * - ``ref_in``
     - C2
     - 7
     - LVCMOS33
     - ULC_GPLL0T_IN
   * - ``osc_50m``
     - W2
     - 6
     - LVCMOS33
     - LLC_GPLL0T_IN
   * - ``trig_in``
     - C4
     - 7
     - LVCMOS33
     - 
   * - ``slot_id``
     - P2, P1, T2, R1
     - 6
     - LVCMOS33
     - 
   * - ``trig_out``
     - T24, U24
     - 3
     - LVCMOS33
     - 
   * - ``led``
     - R24, P24
     - 3
     - LVCMOS33
     - 
   * - ``rgmii_rxc``
     - A12
     - 0
     - LVCMOS25
     - PCLKT0_0
   * - ``rgmii_rx_ctl``
     - A13
     - 0
     - LVCMOS25
     - PCLKC0_0
   * - ``rgmii_rxd``
     - D11, E11, B11, C11
     - 0
     - LVCMOS25
     - PCLKC0_1, PCLKT0_1, GR_PCLK0_0, GR_PCLK0_1
   * - ``sram_clk_out``
     - E13
     - 1
     - LVCMOS25
     - PCLKT1_1
   * - ``sram_ce_n``
     - E14
     - 1
     - LVCMOS25
     - PCLKC1_1
   * - ``sram_we_n``
     - D13
     - 1
     - LVCMOS25
     - PCLKT1_0
   * - ``sram_oe_n``
     - D14
     - 1
     - LVCMOS25
     - PCLKC1_0
   * - ``sram_adv_n``
     - C13
     - 1
     - LVCMOS25
     - GR_PCLK1_0
   * - ``sram_cke_n``
     - C14
     - 1
     - LVCMOS25
     - GR_PCLK1_1
   * - ``sram_addr``
     - B13, B14, A14, A15, D16, E16, B16, C16, A16, A17, B17, C17, D17, E17, C18, D18, E19, D19, C19, B19, A18
     - 1
     - LVCMOS25
     - 
   * - ``sram_dq``
     - A2, A3, B4, A4, D5, C5, E6, D6, C6, B6, A5, A6, A8, A9, B8, C8, E8, D8, D9, C9, E10, D10, C10, B10, A10, A11, A19, A21, A22, B21, C21, D21, E21, C22, D22, A23
     - 0, 1
     - LVCMOS25
     - ULC_GPLL1T_IN, ULC_GPLL1C_IN
   * - ``rgmii_txc``
     - AA22
     - 4
     - LVCMOS25
     - 
   * - ``rgmii_tx_ctl``
     - AA23
     - 4
     - LVCMOS25
     - 
   * - ``rgmii_txd``
     - AB24, AA24, AB25, AA25
     - 4
     - LVCMOS25
     - 
   * - ``phy_mdc``
     - AE25
     - 4
     - LVCMOS25
     - 
   * - ``phy_mdio``
     - AD25
     - 4
     - LVCMOS25
     - 
   * - ``phy_reset_n``
     - AF25
     - 4
     - LVCMOS25
     - 
   * - ``flash_cs_n``
     - AB2
     - 8
     - LVCMOS33
     - SN/CSN
   * - ``flash_dq``
     - AE2, AD2, AF2, AE1
     - 8
     - LVCMOS33
     - D0/MOSI/IO0, D1/MISO/IO1, D2/IO2, D3/IO3
   * - ``programn_out``
     - AA1
     - 8
     - LVCMOS33
     - D7/IO7

Pins of the field upgrade
-------------------------

The upgrade ships to installed boards, so every site and I/O standard must
stay that of release 1.0. ``make check-pins`` (syn/check_pins.py, in CI)
reads the constraints of the release 1.0 commit named in
syn/fallback_image.txt with ``git show`` and fails on any ``LOCATE`` site or
``IO_TYPE`` that was changed, added or removed. A ``LOCATE`` of a cell that
is not a port fails too, because cells are placed in syn/floorplan.py. The
check also fails when git, the record or the commit cannot be read, as in a
shallow clone without the release in its history.

These may differ from release 1.0:

* ``FREQUENCY`` lines, because they are timing targets for the tools and
  not board connections. syn/check_constraints.py holds them to the
  specification's clocks.
* Other ``IOBUF`` settings, such as ``PULLMODE``, ``DRIVE`` or
  ``SLEWRATE``, because they tune the buffer on the same ball and standard
  without changing what the board connects or supplies. Release 1.0 sets
  none of them, so the tools' defaults apply, and a change in the upgrade
  must be argued on its own because this check does not catch it.
* Comments, blank lines and the order of lines.

Any other statement, for example ``SYSCONFIG``, fails the check until the
check has been taught what it may change. ``make test-pins`` runs the check
on changed copies of the constraints and records (syn/pins_selftest).
