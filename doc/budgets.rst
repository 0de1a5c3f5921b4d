Interface timing budgets
========================

Every external interface of the board has one timing budget. Most of them
sit in the notes of the unit that owns the interface, next to the logic they
constrain. This note holds the budgets of the pin electronics, the reference
loss, the backplane reference sample and the trigger outputs, together with
the I/O cell figures that all of the budgets share.

Each figure is marked by its source:

* routed, from run 2026-12-22-e (989f5ae) on all four seeds, read from an
  SDF file that nextpnr writes from each seed's ``routed.json`` (What the
  flow reports, below). The RTL of this commit is that of 989f5ae.
* Trellis, the speed grade 8 timing database that nextpnr uses
* nextpnr, the cell delays of nextpnr's own model
* assumed, a figure that no source read here gives, with the source it is
  to come from

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget
     - Routed figures
   * - pin electronics
     - ``ch_drive``, ``ch_enable``, ``ch_comp_high``, ``ch_comp_low``
     - Pin electronics, below
     - routes into and out of the 128 I/O cell registers
   * - reference loss to the drive enables
     - ``ref_in`` to ``ch_enable``
     - Reference loss, below
     - every route of the path
   * - backplane reference
     - ``ref_in``
     - Backplane reference and start trigger, below
     - reference to the phase sample and to PLL A
   * - start trigger
     - ``trig_in``
     - window in Sizes and margins, Start trigger window, with the register
       figures of Backplane reference and start trigger, below
     - the trigger's I/O cell register
   * - trigger outputs
     - ``trig_out``
     - Trigger outputs, below
     - fabric register to pad
   * - pattern SRAM
     - ``sram_*``
     - Pattern memory, SRAM interface timing
     - none used, because every SRAM path is inside the I/O cells (I/O
       cells, below)
   * - RGMII receive
     - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - Host engine, RGMII budgets, Receive
     - out of context, and run 2026-12-22-e gives the same 0.25 and 0.05 ns
       on every seed
   * - RGMII transmit
     - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - Host engine, RGMII budgets, Transmit
     - none needed, six ``ODDRX1F`` on one global clock
   * - quad-SPI flash
     - ``flash_cs_n``, ``flash_dq``, CCLK through ``USRMCLK``
     - Host engine, Flash budget
     - run 2026-12-22-e, below
   * - MDIO
     - ``phy_mdc``, ``phy_mdio``
     - Host engine, PHY management
     - run 2026-12-22-e, below
   * - static and slow pins
     - ``slot_id``, ``led``, ``phy_reset_n``, ``programn_out``, ``osc_50m``
     - none needed: a strap read through a synchronizer, indicators, a 10 ms
       reset, a 1 us pulse and a clock input
     -

I/O cells
---------

``syn/check_io_registers.py`` reads a packed or routed nextpnr json and
fails unless each of the 128 channel pads is driven by, or feeds, the
register of the I/O cell at its own site, on the ``pin_clk`` net, and each
drive enable register has its asynchronous clear. It also lists how every
other port uses its I/O cell, without failing on them. It fails on a json it
cannot read, a missing section, a port without its pad and any cell type it
does not know on a pad's path. ``make test-io-registers``
(``sh syn/io_registers_selftest/run.sh``) builds 32 channels on the
design's balls and runs the check on the clean design, routed and packed,
and on eleven faulty inputs, each of which must fail with its own message: a
drive register in the fabric, a comparator sampled in the fabric, an enable
register without its clear, a synthesized netlist, a routed json with one
I/O register taken out, with no cells, with an unpacked register, with an
I/O cell's parameters gone, truncated or missing, and an SDF file with one
route missing.

On all four seeds of run 2026-12-22-e the 128 channel registers sit in their
I/O cells on ``$glbnet$pin_clk`` and every enable register is cleared by
``enable_clear``, then one LUT for all 32 channels. The packed netlist was last checked in run 2026-12-21-h,
with the same result. The other ports are listed below as all four seeds of
run 2026-12-22-e use them: MDC, ``phy_reset_n`` and the MDIO output and its
enable leave output and tristate registers, the flash data enter input
registers, ``PROGRAMN`` leaves its tristate register, and chip select, the
flash data outputs and ``trig_out`` leave fabric flip-flops.

.. list-table::
   :header-rows: 1

   * - Ports
     - I/O cell use
   * - ``sram_addr``, ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``
     - output register
   * - ``sram_dq``
     - output and tristate registers, ``IDDRX1F``
   * - ``sram_clk_out``, ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - ``ODDRX1F``
   * - ``rgmii_rx_ctl``, ``rgmii_rxd``
     - ``IDDRX1F``
   * - ``trig_in``
     - input register
   * - ``sram_adv_n``, ``sram_cke_n``
     - none, constant
   * - ``trig_out``, ``led``, ``flash_cs_n``
     - none, fabric flip-flop
   * - ``phy_mdc``, ``phy_reset_n``
     - output register
   * - ``phy_mdio``
     - output and tristate registers, input to a fabric synchronizer
   * - ``flash_dq``
     - input register, fabric flip-flops for data and enable
   * - ``programn_out``
     - constant data, tristate register
   * - ``slot_id``
     - none, fabric synchronizer
   * - ``rgmii_rxc``, ``osc_50m``
     - clock buffer
   * - ``ref_in``
     - PLL A and B, the phase sample and the reference toggle, all in the
       fabric (Pin and bank plan, Clock and special pins)

The I/O cell figures of the budgets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - output register, clock to output (``OREG``, ``CLK`` to ``IOLDO``)
     - 1.018 ns
     - Trellis
   * - output register, data setup and hold
     - 0.113 and 0 ns
     - Trellis
   * - tristate register, clock to output
     - 0.763 ns
     - Trellis
   * - input register, setup and hold at its data input (``IREG``, ``DI``)
     - 0.317 and 0.258 ns
     - Trellis
   * - input register, clock to output (``INFF``)
     - 0.364 ns
     - Trellis
   * - ``IDDRX1F`` setup and hold at its data input
     - 0.305 and 0.197 ns
     - Trellis
   * - I/O cell to output buffer, pad buffer to I/O cell
     - 0.10 and 0.05 ns (0.05 ns from a tristate register), on every pad
       and seed
     - routed
   * - LVCMOS33 output buffer (``PADDO`` to ``PAD``)
     - 1.819 to 2.193 ns
     - Trellis
   * - LVCMOS33 output buffer enable (``PADDT`` to ``PAD``)
     - 2.113 to 2.542 ns
     - Trellis
   * - LVCMOS33 input buffer (``PAD`` to ``PADDI``)
     - 0.921 to 0.970 ns
     - Trellis
   * - LVCMOS25 output and input buffers
     - 1.736 to 1.766 and 0.826 to 0.876 ns
     - Trellis
   * - fabric flip-flop, clock to output
     - 0.329 to 0.395 ns
     - nextpnr
   * - LUT4
     - 0.153 to 0.180 ns
     - nextpnr
   * - any global clock network, from its buffer to a load
     - 0 ns
     - nextpnr (not modelled)

The SRAM budget assumes 2.5 to 5.0 ns from clock to pad and 0.0 and 2.7 ns
of setup and hold at the pad. From the table an output register takes 1.018
+ 0.10 + 1.736 to 1.766 = 2.85 to 2.88 ns, and an ``IDDRX1F`` needs 1.23 ns
of setup and -0.68 ns of hold at the pad, before the global network's
insertion is added. The SRAM budget was not worked again with them.

The Trellis buffer figures span its corners and are for its own drive
strength and load, which it does not state. Every channel shares the corner
of one die at one time, so the spread between channels is taken from the
assumed mismatch figures below and not from these ranges.

What the flow reports
~~~~~~~~~~~~~~~~~~~~~

nextpnr 0.11.1 times the routes between the fabric and the I/O cell
registers as ordinary paths of their clock, with a flat setup of 0.1 ns at
the I/O cell. It has no delay for the output register's clock to output,
the I/O cell to the pad, the pad buffers or the global clock networks, and
no arc for an asynchronous clear to an output. Its only I/O paths are the
worst fabric path per clock from or to a pad buffer, given as routing
without the buffer. On the four seeds of run 2026-12-22-e these are 6.56 to
7.15 ns from a ``trig_out`` flip-flop on ``pin_clk``, 5.32 to 5.67 ns from a
flash flip-flop to its pad buffer or to ``USRMCLKI`` on ``sram_clk``, and
6.39 to 7.58 ns from the MDIO pad buffer to its synchronizer on
``sram_clk``. The LPF carries no input or output delay, so no external
budget is checked by the tool, and every budget here is worked out by hand
from the figures above.

The routed figures were read from SDF files that nextpnr writes from a
routed json without placing or routing again, which takes about 2.5 minutes
per seed::

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf syn/pms_top.lpf \
        --json build/pnr/seed1/routed.json --no-pack --no-place --no-route \
        --sdf seed1.sdf
    python3 syn/check_io_registers.py build/pnr/seed1/routed.json --sdf seed1.sdf

The second command prints the channel routes of the table in Drive data and
drive enable and fails if the SDF file lacks any of them. The RGMII figures
are printed by ``python3 syn/rgmii_delays.py seed1.sdf``.

Every other routed figure in these notes was read from the same SDF files
by hand. Each is the ``INTERCONNECT`` entry of one net between two named
cell pins, for example ``u_flash_spi.sck_pin_TRELLIS_FF_Q/Q`` to
``u_flash_spi.flash_clock/PADDO`` for SCK to ``USRMCLKI``. A range runs
from the fast value of the lowest entry to the slow value of the highest,
over the routes and seeds that it names.

Pin electronics
---------------

Every channel leaves and enters through I/O cell registers on ``pin_clk``,
so the timing at the balls depends on the silicon and not on placement. The
only routed paths are inside the fabric and are met by ``pin_clk`` with room
to spare. The assumed figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - To come from
   * - A1, ``pin_clk`` arrival spread over the 128 I/O cells of the left
       and right edges
     - 0.3 ns
     - primary clock skew in the ECP5 and ECP5-5G Family Data Sheet
   * - A2, mismatch of I/O register and output buffer between two channels
     - 0.1 ns
     - the same data sheet, or a board measurement
   * - A3, board traces from the balls to the connector
     - matched to within 0.1 ns either way
     - board layout
   * - A4, input buffer mismatch between two channels
     - 0.05 ns
     - the same data sheet
   * - A5, comparator output skew between channels
     - 0.5 ns
     - pin-electronics data sheet
   * - A6, loop from a drive ball through driver, device and comparator to
       the comparator ball
     - 6 to 10 ns
     - pin-electronics data sheet and fixture
   * - A7, ``pin_clk`` at the I/O cells against PLL A's feedback pin, and
       PLL A's static phase error
     - 0.5 ns either way in all
     - the same data sheet
   * - A8, driver disable, drive enable low to high impedance
     - 10 ns
     - pin-electronics data sheet

Drive data and drive enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``drive_data`` and ``drive_enable`` leave formatter flip-flops and are taken
by the I/O cell registers at the next ``pin_clk`` edge:

.. list-table:: Routed, run 2026-12-22-e, over the 32 channels and four seeds
   :header-rows: 1

   * - Route
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``drive_data`` to its register
     - 0.590 to 2.468 ns
     - 0.542 to 2.527 ns
     - 0.533 to 2.602 ns
     - 0.533 to 2.630 ns
   * - ``drive_enable`` to its register
     - 0.547 to 2.395 ns
     - 0.575 to 2.541 ns
     - 0.622 to 2.635 ns
     - 0.590 to 2.665 ns
   * - comparator register to the fabric
     - 0.414 to 2.821 ns
     - 0.523 to 2.547 ns
     - 0.439 to 2.797 ns
     - 0.530 to 3.212 ns
   * - ``enable_clear`` to the enable registers
     - 2.514 to 4.589 ns
     - 2.588 to 4.957 ns
     - 2.329 to 4.580 ns
     - 2.306 to 4.535 ns
   * - ``pin_clk`` to the 128 registers
     - 0 ns
     - 0 ns
     - 0 ns
     - 0 ns

Into the output registers the longest path is 0.395 + 2.665 + 0.113 =
3.17 ns of the 8 ns period, which leaves 4.83 ns for the skew between the
formatter's clock and the I/O cell's. The shortest is 0.329 + 0.533 =
0.86 ns against a hold of 0 ns.

From the ``pin_clk`` edge at the I/O cell, both outputs change at their
balls after 1.018 + 0.10 + 1.819 to 2.193 = 2.94 to 3.31 ns. All 64 outputs
share that range, and between any two of them at the connector we allow A1
+ A2 + 2 x A3 = 0.6 ns. Drive data and drive enable of one channel launch at
the same edge and keep the same bound.

PLL A aligns the edge at its feedback pin with the reference at its input
pin. The reference reaches the input 0.92 to 0.97 + 0.25 ns after ball C2,
and the feedback pin is 0.586 to 0.696 ns (routed, the same on every seed)
behind the global net, so the edge at the I/O cells comes 0.47 to 0.63 ns
after the reference edge at C2, within A7. Every drive edge therefore
leaves its ball 3.4 to 3.9 ns (plus or minus 0.5 ns) after the reference
edge at C2. None of these figures depends on placement, so they are the
same in every image.

Comparator capture
~~~~~~~~~~~~~~~~~~

The comparator inputs pass the pad buffer into the I/O cell's input
register. At the ball the sample window opens 0.317 + 0.970 + 0.05 = 1.34 ns
before the register's clock edge and closes 0.921 + 0.05 - 0.258 = 0.71 ns
before it, 0.62 ns wide. Over the 32 channels the window moves by A1 + A4 +
2 x A3 + A5 = 1.05 ns with the comparators included. A comparator edge
inside its window may be taken at either of two ticks. The fabric register
behind it leaves at least 8 - 0.364 - 3.212 = 4.42 ns for the first sample
to settle.

The comparators are sampled for tick ``t`` at the same edge at which the
output registers launch the drives of tick ``t`` (Pin path, Latency from
start), so at the balls the window closes 3.65 ns or more before the drives
of that tick change. A strobe at tick ``t`` therefore never sees the drives
of its own tick. It sees the device's answer to a drive at tick ``t - k``
when the loop A6 is no longer than 8k - 3.31 - 1.34 - 0.6 - 1.05 = 8k -
6.3 ns. With the assumed loop of 6 to 10 ns a strobe must follow the drive
it checks by three ticks. Two are enough for a loop of at most 9.7 ns.

Reference loss
~~~~~~~~~~~~~~

The specification's limit is 1 us of local time from a loss of the
reference to every drive enable at high impedance. ``ref_monitor`` counts
on ``ctl_clk`` from the local oscillator, and the release path holds no
``pin_clk`` edge, so it works whether or not PLL A still runs:

* ``ref_in`` clocks ``ref_prescale`` and ``ref_toggle``, which changes on
  every eighth edge, and ``sync_bits`` takes the toggle into ``ctl_clk``.
* ``toggled`` clears ``since_toggle``, and after 18 cycles without a toggle
  ``ref_lost`` is set. An interval of 14 cycles or fewer sets it for a fast
  reference (Clocks and resets, Reference loss).
* ``ref_lost`` enters ``pin_source`` in ``clock_reset``, which sets the
  ``pin_clk`` reset synchronizer asynchronously, and ``pin_rst`` leaves
  through its ``DCCA`` on a global net to each channel's enable clear LUT
  (``abort_net | pin_rst | (core_reset_begun & run_open)``), placed beside
  the channel's I/O cell. That clears the 32 enable registers in their I/O
  cells asynchronously.
* One ``ctl_clk`` cycle later ``run_control`` sets ``abort_net`` through the
  cause ``~ref_good`` during a run, which clears the same registers through
  the same gate.

Counted from the last reference edge at ball C2, the worst case for a
reference that stops (held low, held high or stopped in mid-period) is:

.. list-table::
   :header-rows: 1

   * - Step
     - ``ctl_clk`` cycles
     - Worst, ns
     - Source
   * - input buffer, route to ``ref_toggle``, clock to output, route to
       the first synchronizer flop
     -
     - 0.97 + 4.24 + 0.40 + 0.82 = 6.43
     - Trellis, routed
   * - to the first ``ctl_clk`` edge
     - 1
     - 20
     -
   * - that sample metastable, taken at the next edge
     - 1
     - 20
     -
   * - second synchronizer stage, ``toggled``, ``since_toggle`` 0 to 17,
       and ``ref_lost``
     - 20
     - 400
     - RTL
   * - ``ref_lost`` to the reset synchronizer's set, through two LUTs
     -
     - 0.40 + 1.67 + 0.18 + 1.72 + 0.18 + 0.92 = 5.07
     - routed, nextpnr
   * - set to output of ``pin_rst_local``
     -
     - 1.0
     - assumed, not in the Trellis database
   * - route to the ``DCCA``, global net to ``enable_clear``
     -
     - 2.34 + 3.0
     - routed, assumed (0 ns in the model)
   * - ``enable_clear`` and its route to the 32 enable registers
     -
     - 0.18 + 4.96
     - nextpnr, routed
   * - asynchronous clear to output of the I/O cell register
     -
     - 2.0
     - assumed, not in the Trellis database
   * - I/O cell to buffer, output buffer
     -
     - 0.10 + 2.19
     - routed, Trellis
   * - every drive enable low at its ball
     - 22
     - 467
     -
   * - driver at high impedance (A8)
     -
     - 477
     -

Each route figure is the largest of the four seeds of run 2026-12-22-e, so
the sum bounds every seed of that run, which had one ``enable_clear`` LUT
for all channels (``ref_in`` to the toggle 3.32 to
4.24 ns, the toggle to the first synchronizer flop 0.45 to 0.82 ns,
``ref_lost`` to ``pin_source`` 0.87 to 1.67 ns, ``pin_source`` to the
second LUT 0.65 to 1.72 ns, that LUT to the set 0.42 to 0.92 ns and
``pin_rst_local`` to the ``DCCA`` 0.66 to 2.34 ns). That run placed the
toggle of the monitor without its prescaler, and the routes of the new
``ref_toggle`` have not been measured yet. The ``abort_net`` path, whose
route to the ``enable_clear`` LUT is 1.12 to 2.09 ns, releases the enables
one ``ctl_clk`` cycle later, after at most 478 ns at the balls. Since
85e0361 each channel has its own clear LUT in the logic tile beside its I/O
cell. Those routes have not been read from an SDF file, so the table holds
the single LUT's figures.

For a reference whose period changes, the route and release figures above
add 27 ns to the bounds of ``ref_lost`` (Clocks and resets, Reference loss):

.. list-table::
   :header-rows: 1

   * - Reference after the change
     - ``ref_lost`` after, bound
     - Drive enables released, bound
     - With A8
   * - stopped
     - 440 ns
     - 467 ns
     - 477 ns
   * - any period of 45 ns or more
     - 760 ns
     - 787 ns
     - 797 ns
   * - any period of 35 ns or less, down to 1.47 ns
     - 605 ns
     - 632 ns
     - 642 ns
   * - 35 to 37.5 ns and 42.5 to 45 ns
     - none
     - none
     -
   * - 37.5 to 42.5 ns
     - never lost
     -
     -

The margin to the specification's 1 us is 203 ns. A reference in either
band of 2.5 ns beside the window is released only if one of its intervals
leaves the window, and the top-level regression measures 60 to 87 ns in its
four loss modes because the PLL model's lock falls first (Clocks and resets,
Reference loss).

Backplane reference and start trigger
-------------------------------------

The reference and the trigger reach balls C2 and C4 from one board receiver
(Pin and bank plan, Backplane reference and start trigger), so every figure
here is counted from the reference edge at C2.

The reference phase counter samples ``ref_in`` on the falling edge of
``pin_clk`` in the flop pinned beside C2. The reference reaches that flop
0.92 to 0.97 + 0.34 to 0.41 ns (routed, four seeds) = 1.26 to 1.38 ns after
the edge at C2. The rising ``pin_clk`` edge in the fabric comes 0.47 to 0.63
ns after it, within A7. With an assumed duty cycle of 40 to 60 % for PLL A's
output divider of five, the falling edge that must see the reference high
comes 3.2 to 5.9 ns after the edge at C2, and the one before it, which must
see it low, 2.1 to 4.8 ns before. The sample then keeps 1.8 ns of setup and
3.1 ns of hold (0.23 ns of flop hold taken off), less the reference's
jitter.

The start trigger is sampled by its I/O cell register at reference phase 2,
16 ns after the reference edge, at 15.97 to 17.13 ns with A7. With the input
register's window above, a trigger launched on the reference edge is taken
by that sample when it reaches C4 between 23.6 ns before and 14.6 ns after
the reference edge at C2. Less the receiver's assumed 0.5 ns of channel
skew, that is 23.1 ns before to 14.1 ns after, which replaces the assumed
setup and hold of Sizes and margins, Start trigger window. The register's
output reaches the fabric flop behind it in 3.25 to 3.75 ns (routed).

Trigger outputs
---------------

``trig_out`` carries running and ready as levels, registered on ``pin_clk``
one cycle behind their sources (Interface, Status outputs). Both registers
are fabric flip-flops placed with run control, so each bit changes at its
ball 0.33 to 0.40 + 3.00 to 6.75 (routed, four seeds) + 1.82 to 2.19 = 5.1
to 9.3 ns after its ``pin_clk`` edge. The route moves with placement and
differs between the two bits (3.00 to 4.40 ns for bit 0 and 5.33 to 6.75 ns
for bit 1 on these four seeds), so a receiver on the pin grid must allow
for the change to be seen one tick after the edge that Interface, Status
outputs names. Registering both bits in their I/O cells, as the channels
are, would give 2.94 to 3.31 ns in every image. This was not done.

Flash and MDIO in the full design
---------------------------------

Chip select and the flash data outputs with their enables leave fabric
registers beside SCK, and the flash data are sampled in I/O cell input
registers. MDC, ``phy_reset_n`` and the MDIO output and its enable leave I/O
cell registers loaded from their fabric registers, and the MDIO input
enters its fabric synchronizer. Run 2026-12-22-e routes this logic as the
present RTL has it. In run 2026-12-21-h all of these pins were still driven
and sampled by fabric flip-flops. The out-of-context figures are of commit
7e5b3a5 on seeds 1 to 3, read from SDF files in the same way.

.. list-table:: Routed delays
   :header-rows: 1

   * - Route
     - Run 2026-12-22-e, four seeds
     - Out of context, 7e5b3a5
   * - SCK flip-flop to ``USRMCLKI``
     - 3.15 to 4.97 ns
     - 0.78 to 1.45 ns
   * - flash data, enable and chip select flip-flops to their buffers
     - 2.94 to 5.28 ns
     - 0.58 to 1.48 ns
   * - flash data buffers to their registers
     - 0.05 ns, I/O cell registers
     - 0.05 ns, I/O cell registers
   * - flash input registers to the fabric flip-flops behind them
     - 2.14 to 3.66 ns
     -
   * - MDC, MDIO and its enable, fabric flip-flops to their I/O cell
       registers
     - 1.28 to 4.02 ns
     -
   * - ``phy_reset_n``, fabric flip-flop to its I/O cell register
     - 1.06 to 2.78 ns
     -
   * - MDC, MDIO, its enable and ``phy_reset_n``, I/O cell registers to
       their buffers
     - 0.10 ns (0.05 ns for the enable)
     -
   * - MDIO buffer to its synchronizer
     - 5.69 to 7.58 ns
     -

On every seed the placer put the flash registers in rows 35 to 45, 50 to
60 rows from the bank 8 pads in row 95, and this distance makes the SCK and
output routes. The MDIO synchronizer sits in rows 15 to 21, across the die
from its pad. The MDIO budget keeps at least 196 ns on every check, so the
MDIO routes do not matter there.

With these routes the flash read sample at 24 ns is met for a ``USRMCLK``
delay of at most 8.3 ns, which covers the whole assumed range of 2 to 8 ns.
At 8 ns the read data reach their input register
0.40 + 4.97 + 8 + 0.5 + 8 + 0.5 + 0.97 + 0.05 = 23.4 ns after the falling
SCK edge was launched, with 0.3 ns to spare over the register's setup. The write data hold is met for a
delay of at most 12.2 ns (Host engine, Flash budget). In run 2026-12-21-h,
with the data sampled in fabric flip-flops 4.07 to 5.43 ns from their
buffers and SCK 4.30 to 5.92 ns from ``USRMCLKI``, the same sample was
5.7 ns late at 8 ns. The new limit rests on the SCK route alone, which moves
by 1.8 ns between these four seeds, so it must be worked again from every
routed run.

Not covered
-----------

* No figure here was measured on a board, and none comes from a data sheet
  read here. The assumed figures A1 to A8, the I/O cell clear, the flip-flop
  set and the global network insertion decide the spread and the release
  bound.
* The Trellis buffer figures hold for one drive strength and an unstated
  load. The pin electronics' input capacitance and the board traces change
  them.
* The ``ref_monitor`` sweep is not in the repository, and its synchronizers
  are ideal. Metastability is added by hand as one ``ctl_clk`` cycle.
* The routed figures are those of run 2026-12-22-e (989f5ae). Placement
  moves the fabric routes of every new run. Only the channel registers'
  routes are printed by ``syn/check_io_registers.py`` and the RGMII figures
  by ``syn/rgmii_delays.py``, and the others were read by hand.
