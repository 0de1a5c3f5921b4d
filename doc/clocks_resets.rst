Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``pin_clk``
     - 125 MHz
     - PLL A, 25 MHz reference x5, feedback through the ``pin_clk`` network
     - pin time, formatters, start trigger, fail capture
   * - ``core_clk``
     - 90 MHz
     - PLL B, 25 MHz reference x18/5
     - expanders, merge trees, fan-out and resolvers
   * - ``sram_clk``
     - 125 MHz
     - PLL C, 50 MHz oscillator x5/2
     - SRAM controller, host port, fail buffer read side, host engine, MAC
       transmit, flash, PHY management
   * - ``rx_clk``
     - 125 MHz
     - PHY receive clock on PCLKT0_0
     - MAC receive
   * - ``ctl_clk``
     - 50 MHz
     - local oscillator
     - registers, resets, reference monitor

PLL A's feedback runs through the ``pin_clk`` global network, so every
reference edge falls on a ``pin_clk`` edge and boards that share the
reference share the pin grid. PLL B has no defined phase to PLL A, so
``core_clk`` and ``pin_clk`` are treated as unrelated even though their
frequency ratio is exact. ``sram_clk`` and ``ctl_clk`` come from the local
oscillator and are unrelated to the reference.

Without a reference, PLL A and PLL B lose lock and the ``pin_clk`` and
``core_clk`` domains are held in reset, so no run can start. Pattern loads,
registers and the host link keep working.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously by a three-flop synchronizer. Its sources are power-on, the lock
of the PLL that makes the clock, and the domain's soft-reset bit in
``CONTROL``.

The core and pin resets leave their synchronizers through a DCCA and run on
two global networks beside the six clocks. nextpnr routes loads other than
clock pins (here the LSR inputs) only from global networks 0 to 7, so no more
than two resets can go this way. The release reaches about 42,500 core and
3,000 pin flip-flops (netlist of 97deff6) with the skew of a clock and uses no
fabric routing. The SRAM, control and receive resets stay in the fabric.

The host units and the fail buffer's read side keep pointers and the session
through their domain's reset. They take copies of the ``sram_clk`` and
``rx_clk`` resets that are asserted two cycles late on a clock edge
(``sram_host_rst_copies`` and ``rx_host_rst``), so that no logic feeding a
kept register changes inside its setup window when a reset arrives (Host
engine, Receive buffer). The ``sram_clk`` copy's second stage is seven kept
registers, one for each host unit (MAC receive and transmit, RGMII transmit,
engine, flash, MDIO and fail logger), each loaded from the one first stage,
because the units use the reset as data and lie far apart: in run
2026-12-22-e the single second stage beside the engine was the start of the
worst ``sram_clk`` path of seeds 1 and 4, through the fail logger's and the
engine's logic. The top-level control testbench compares every copy with
``sram_rst`` two edges late on every cycle.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Effect
   * - ``core_clk``
     - Expanders, trees and resolvers return to idle and every FIFO they own
       is emptied, the pin FIFOs and formatter heads at once. From arm until
       done the reset releases every drive enable at the same moment and the
       abort net follows. After done the channels keep their state.
   * - ``pin_clk``
     - Formatters and pin time return to idle, every drive enable is
       released. During a run the abort net is asserted first. The fail
       buffer, its pointers and counts are kept.
   * - ``sram_clk``
     - The SRAM controller and host port return to idle, with every host port
       stage emptied, and rings deliver nothing until the next redirect.
       During a run the abort net is asserted first. The fail buffer, its
       pointers and counts are kept. The host engine starts a new session,
       and frames already committed in the receive buffer are handled again
       in it. The PHY reset and the host addresses are kept.
   * - ``ctl_clk``
     - Registers return to their defaults. During a run the abort net is
       asserted first.
   * - ``rx_clk``
     - Only the frame not yet committed is discarded and counted as an error.

No port accepts a transfer while the logic behind it is in reset. Every
dual-clock FIFO and ring holds both sides idle while either side is in reset,
and the run state leaves aborted only on the next arm. The fail buffer and
its counts are cleared only on arm, so a reset of either of its sides never
loses a committed record without counting it.

The abort net
-------------

The abort net is the OR of registered abort requests from every domain. It
clears the drive enable output registers asynchronously and stays asserted
until the next arm. Its sources are a host abort, a reference loss, a PLL
unlock, a late event, a parity error in an executed word, a program error,
and a reset of the core, pin, sram or ctl domain during a run. Because the
reference monitor and the abort register run on ``ctl_clk`` from the local
oscillator, a reference loss releases every drive enable even when
``pin_clk`` has stopped.

The core reset's flag (``core_seen``), set by the reset's source, clears
the same registers from arm until done, because that reset empties the pin
FIFOs two to three ``ctl_clk`` cycles before its abort reaches the abort
net. A flag already set at the done edge keeps the clear on, and the run is
aborted when the flag reaches run control, so the enables are never let go
while the formatters still drive them. Only a flag set within the aperture
of that one flop can end the clear early. After done a new flag is ignored.

Reference loss
--------------

The reference monitor measures the reference period against ``ctl_clk``,
which runs from the local oscillator and keeps running without a reference.
A 3-bit prescaler (``ref_prescale``) on ``ref_in`` changes ``ref_toggle`` on
every eighth rising edge, and the toggle and the lock of PLL A are
synchronized into ``ctl_clk``. There ``since_toggle`` counts the cycles from
one toggle to the next. At 25 MHz eight reference periods take 320 ns, or 16
cycles, and the interval is judged as follows:

.. list-table::
   :header-rows: 1

   * - Interval
     - Verdict
   * - 14 cycles or fewer
     - fast, lost
   * - 15 to 17 cycles
     - good
   * - 18 cycles without a toggle
     - slow, lost, at once and without waiting for the toggle
   * - any, with PLL A not locked
     - lost

A loss holds until four good intervals have followed in a row (1.28 us at
25 MHz). PLL A's lock is not held in this way, so ``ref_lost`` follows it
within four cycles. The core and pin resets follow ``ref_lost``, so no run can
start meanwhile. The lock input is not relied on for a wrong frequency,
because the lock detector of PLL A is not specified to drop for one.

Window
~~~~~~

Each end of an interval is seen at the first ``ctl_clk`` edge after the
toggle, or one edge later when that edge takes the toggle inside the
aperture of the first synchronizer flop. An interval of H ns is therefore
counted as a whole number of cycles between H/T - a rounded down and
H/T + a rounded up, where T is the ``ctl_clk`` period and a the aperture in
cycles. The counting has a resolution of one cycle in 16, or 2.5 ns of the
reference period, and the free phase of the two clocks adds a band of one
cycle on each side of the window:

.. list-table::
   :header-rows: 1

   * - Eight reference periods take
     - Reference period
     - Reported lost
   * - 280 ns (14 cycles) or less
     - 35 ns or less, down to the fast limit below
     - always
   * - 280 to 300 ns
     - 35 to 37.5 ns
     - depending on the phase
   * - 300 to 340 ns (15 to 17 cycles)
     - 37.5 to 42.5 ns
     - never
   * - 340 to 360 ns
     - 42.5 to 45 ns
     - depending on the phase
   * - 360 ns (18 cycles) or more
     - 45 ns or more, stopped high, low or in mid-period
     - always

The boundaries are those of a nominal oscillator, and the aperture moves
them inwards by its own width. An oscillator tolerance of 100 ppm moves them
by 4 ps. Edge jitter counts once at each end of the interval, so jitter of
j on every edge narrows the inner window and widens the outer limits by j/4
in the period. The top-level testbench drifts the reference by up to 300 ppm
(12 ps a period) and moves each edge by up to 400 ps, which keeps eight
periods within 320 +- 0.5 ns, or 16 +- 0.03 cycles, and 0.97 cycles inside
either edge of the window.

In the two bands a reference is reported lost only when one of its intervals
falls outside the window, so the time to ``ref_lost`` has no bound there and
can exceed 1 us, or the loss may never come.

Fast limit
~~~~~~~~~~

From a period of 2.5 ns down, ``ref_toggle`` changes faster than ``ctl_clk``
samples it, and the monitor sees the toggle at its alias of
50 MHz - 1/(16 x period). That alias has intervals of 14 cycles or fewer for
every period above 1.30 ns, so such a reference is still reported lost. At
1.29 to 1.30 ns the alias falls into the window. The prescaler is the fastest
logic on ``ref_in``, and nextpnr gives it 679 MHz (1.47 ns) in an
out-of-context place and route of ``ref_monitor`` (seed 1), so every
reference that the fabric can count, down to 1.47 ns, is reported lost. A
reference faster than that is not covered. It would have to pass the board
receiver and the LVCMOS33 input of ball C2, and we have no figure for their
bandwidth.

Time to loss
~~~~~~~~~~~~

Counted from the last rising edge at the old timing, ``ref_lost`` rises
within these bounds. The synchronizer takes two cycles at most, ``ref_lost``
is a register, and a changed reference can first end one mixed interval
inside the window before a whole interval is judged.

.. list-table::
   :header-rows: 1

   * - Reference after the change
     - Worst case
     - Bound
   * - stopped
     - the last edge changes the toggle, then 2 + 20 cycles
     - 440 ns
   * - any period of 45 ns or more
     - a mixed interval of just under 18 cycles that began one period
       before the change, then a whole slow one: 16 + 22 cycles
     - 760 ns
   * - any period of 35 ns or less, down to 1.47 ns
     - a mixed interval of just over 14 cycles, then a whole fast one:
       15 periods of 35 ns and 4 cycles
     - 605 ns

The release path adds at most 27 ns and the driver another 10 ns (Budgets,
Reference loss), so every drive enable is at high impedance within 797 ns,
inside the specification's 1 us.

Unit testbench
~~~~~~~~~~~~~~

``make test-ref-monitor`` runs ``tb/unit/top/tb_ref_monitor.v`` on the
monitor alone in Icarus, with the oscillator 100 ppm slow and 200 ps of
jitter on every reference edge. Each case changes the reference after each
of the eight edges of a prescaler interval, twice, and the sweep once. The
synchronizers are ideal there, so a simulation is one cycle faster than the
bound at most. At b43b312:

.. list-table::
   :header-rows: 1

   * - Case
     - Period, ns
     - ``ref_lost`` after, worst
     - Bound
   * - just outside, slow
     - 45.2
     - 679.4 ns
     - 761 ns
   * - just outside, fast
     - 34.8
     - 543.2 ns
     - 761 ns
   * - held high, held low, stopped 7 ns into a high phase
     -
     - 413.0, 419.0 and 410.8 ns
     - 441 ns
   * - half rate (every second rising edge left out)
     - 80
     - 413.2 ns
     - 761 ns
   * - double rate
     - 20
     - 234.9 ns
     - 761 ns
   * - near the fast limit, toggle at half of ``ctl_clk``
     - 1.5, 2.5
     - 158.4 and 79.4 ns
     - 761 ns
   * - just inside, for 300 us each at both oscillator limits
     - 37.7, 42.3
     - never
     -
   * - 25 MHz with the top-level drift, 300 us
     - 40
     - never
     -

After a held reference comes back, ``ref_lost`` clears 1,515 ns after the
first edge (1,280 to 1,661 ns allowed), and it follows PLL A's lock within
81 ns both ways. The sweep runs every period from 1.5 to 3 ns in 0.05 ns
steps, 3 to 30 ns in 1 ns steps, 30 to 50 ns in 0.25 ns steps and 50 to
400 ns in 1 ns steps, and prints:

.. list-table::
   :header-rows: 1

   * - Period, ns
     - Changes
     - Lost
     - Worst ``ref_lost`` after
   * - 1.5 to 34.75
     - 624
     - 624
     - 542.8 ns at 34.75 ns
   * - 35 to 37
     - 72
     - 72
     - 1,706.9 ns at 37 ns
   * - 37.25
     - 8
     - 6
     - 2,426.1 ns
   * - 37.5 to 42.5
     - 168
     - 0
     - never
   * - 42.75
     - 8
     - 6
     - 2,195.9 ns
   * - 43 to 45
     - 72
     - 72
     - 2,034.6 ns at 43 ns
   * - 45.25 to 400
     - 2,960
     - 2,960
     - 676.0 ns at 45.75 ns

The testbench fails unless every period up to 34.8 ns and from 45.2 ns is
lost in every phase within the bound, and no period from 37.7 to 42.3 ns is
lost at all. The monitor before the prescaler, which had a quiet limit of 8
cycles and a check of four toggles in 12 cycles, fails it with 105 failures:
34.8 and 45.2 ns, double rate and 1.5 ns are never lost, it recovers after
749 ns, and its sweep loses no period from 12 to 60 ns, and most below, while
61 ns takes 1,157.7 ns. Six planted faults of the new logic
(``tb/unit/top/ref_monitor_faults.txt``, run by
``sh tb/unit/top/plant_ref_monitor.sh``) each fail the check named beside
them.

The top-level regression releases the drive enables within 100 ns of the
loss in every mode, because the lock of the PLL model falls 1.5 reference
periods after the last edge and comes first:

.. list-table::
   :header-rows: 1

   * - Reference
     - Drive enables released after
   * - held low
     - 67 ns
   * - held high
     - 87 ns
   * - stopped 7 ns into a high phase
     - 80 ns
   * - half rate
     - 60 ns

Hold
----

Every register of the design is clocked by a global network, fed by a PLL,
a clock pin or the oscillator, with no logic in the clock path. The one
exception is the reference toggle of the reference monitor, which runs on
``ref_in`` through the fabric and only feeds itself.

nextpnr 0.11.1 checks hold in its last timing analysis after routing. It
takes each register input's hold time from the Trellis database and adds the
routed delay to the clock pins of both registers of a same-clock path. A
violation is printed after the critical path reports as ``Hold/min time
violation``. Two gaps remain, and ``syn/check_hold.py`` covers them:

- The Trellis database gives a global network no delay, so the skew between
  two loads of one global clock is zero in every figure of the flow. The
  check therefore compares the smallest same-clock minimum arrival on each
  global network with the largest register hold time in the database
  (0.33 ns, block RAM write enable) and prints the margin left for the skew.
- For two clocks with one common driver through logic (a gated or buffered
  copy), nextpnr adds the gate's cell delay as if the launch clock were late
  and leaves out the wire ahead of the gate. A late capture clock then raises
  the hold slack instead of lowering it. The check refuses every such pair,
  found as a ``clk-to-clk`` segment in the critical paths of the report.

The check also fails on any nextpnr hold violation, and when the log has no
routing pass, no critical path report after it, or the report has no
detailed net timing. ``make full`` runs it on every seed. It reads the
``nextpnr.log`` beside the given ``report.json`` unless ``--log`` names
another.

Self-test
~~~~~~~~~

``make test-hold`` (``sh syn/hold_selftest/run.sh``) places and routes a
small design of two registers on the device of the full run, in about
10 seconds. Either register's clock can be delayed through eight LUTs.

.. list-table::
   :header-rows: 1

   * - Case
     - nextpnr
     - Old check
     - Check
   * - both clocks on one global network
     - exit 0, no violation
     - pass
     - pass, margin 0.310 ns
   * - capture clock through eight LUTs, a real violation
     - exit 0, no violation
     - pass
     - fail, derived clock pair
   * - launch clock through eight LUTs, no violation
     - exit 1, one false violation
     - pass
     - fail, nextpnr violation and derived pair
   * - log without routing, log without path reports, report without
       detailed timing, no log
     -
     -
     - fail

The old check compared the same minimum arrivals without reading the log or
the clock pairs, so it passed the real violation.

Result
~~~~~~

On the four routed seeds of run 2026-12-21-b (31a1beb) nextpnr reports no
hold violation, no clock pair is derived through logic, and the reference
toggle is the only fabric-clocked endpoint.

.. list-table::
   :header-rows: 1

   * - Clock
     - Smallest minimum arrival (ns)
     - Margin for skew (ns)
   * - ``core_clk``
     - 0.413
     - 0.083
   * - ``pin_clk``, ``ctl_clk``, ``rx_clk``
     - 0.639
     - 0.309
   * - ``sram_clk``
     - 0.602 to 0.639
     - 0.272 to 0.309

The worst endpoint on ``core_clk`` is a tree FIFO pointer register into the
address of its block RAM on every seed. The skew of the global networks is
not in any database read here, so whether 0.083 ns covers it is unchecked.

On the four seeds of run 2026-12-21-g (13e2545), after the logic cuts, the
check passes again with no hold violation from nextpnr. The smallest
minimum arrival is 0.413 ns on ``core_clk`` on every seed, on ``pin_clk`` on
seed 2 and on ``sram_clk`` on seed 1, each a pointer register into its block
RAM's address. Every other clock and seed gives 0.632 to 0.640 ns.

Run 2026-12-22-e (989f5ae) passes the check on its four seeds with no hold
violation from nextpnr; the smallest minimum arrival is 0.413 ns on
``core_clk`` on every seed and on ``sram_clk`` on seed 2 (the MAC transmit
read address), 0.613 to 0.629 ns on ``sram_clk`` on the other seeds and
0.639 ns on every other clock.

Run 2026-12-22-d (3ed2ba4, release 1.0) passes the check on its four seeds
with no hold violation from nextpnr; the smallest minimum arrival is 0.413 ns
on ``core_clk`` on every seed (a tree FIFO read pointer into its block RAM)
and on ``sram_clk`` on seeds 1 and 3 (the MAC transmit read address), and
0.629 to 0.640 ns on every other clock and seed.

Run 2026-12-21-h (b82e6cf) passes the check on its four seeds with no hold
violation from nextpnr. The smallest minimum arrival is again 0.413 ns on
``core_clk`` on every seed and on ``sram_clk`` on seeds 1 and 2, and every
other clock and seed gives 0.629 to 0.640 ns.

The skew of one primary clock between two of its flip-flops is a figure of
the ECP5 and ECP5-5G Family Data Sheet. No copy of that data sheet could be
read here, so the check still compares with the hold time alone.
The 0.083 ns left on ``core_clk`` and ``sram_clk`` (0.413 ns against
0.33 ns) covers the clock network's skew only if that skew is 0.083 ns or
less, which is an assumed figure. Once the data sheet gives the skew, it is
added to the 0.33 ns of the check.
