Equivalence of changes
======================

Several changes were meant to keep a unit's ports the same on every cycle:
the logic cuts, the one-hot select written once as ``pair_select``, the run
control copies, the shifted fail record and the later expander and MDIO
timing changes. We check each against its earlier RTL taken from the
history, either by formal equivalence in Yosys or by running both side by
side on the unit testbench. Every check compares two fixed commits, so its
result holds for those commits whatever the working tree holds. Neither kind
is in CI.

Formal equivalence
------------------

``make equiv`` runs ``formal/equiv/equiv.py`` on every row of
``formal/equiv/checks.txt``. For each row it exports ``rtl/`` of both
commits into ``build/equiv``, elaborates and flattens each side on its own
and runs ``equiv_make``, ``equiv_simple``, ``equiv_induct`` and
``equiv_status -assert``. Block RAMs and I/O buffers are black boxes, so an
instance is matched only where both sides drive it alike. A check fails on
any unproven equivalence cell, on a port found on one side only, on a Yosys
error or after an hour.

Note that ``equiv_induct`` proves that the two sides stay equal once every
matched signal has been equal for the last two or three cycles. It does not
start from reset, so it says nothing about the cycles after power-up before
the first reset. A state that neither design can reach may make a check
fail, but cannot make it pass.

Three rows need more than the two commits:

* The host engine's response header sum is formed from other registers since
  6ea8eca, so its 20 ``sum_total`` bits cannot be matched and are excepted.
  Both sides read one merged ``sum_total`` behind that point, so everything
  after the sum is still proven, but the sum itself rests on the engine and
  host link testbenches.
* The run control copies (78bddcb) add ports. The earlier RTL gets the same
  ports, each tied to the signal its copy stands for, so one proof covers
  the old outputs and every copy. The synchronizers whose bit order changed
  are left out of the name matching. The check runs at start delays 0, 1
  and 18 (``START_LATENCY`` 6, 7 and 24).
* The shifted fail record (a2f14f8) keeps other contents in ``record_hold``.
  The earlier side gets its held record shifted up by the bytes already
  written, which must equal the new ``record_hold``, and a flag that
  ``record_left`` stays within 0 to 18 and is not zero while
  ``record_more`` is set, which must equal 1. Both are proven by induction
  with the rest.

``make equiv-planted`` plants the one-gate change of
``formal/equiv/plants.txt`` in the newer copy of each row and passes only if
every check then fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Earlier
     - New
     - Change
     - Cells proven
     - Planted change
   * - ``pair_select_run``
     - 78bddcb
     - 3300f2e
     - run control error address through ``pair_select``
     - 473
     - pair's odd entry takes the even hit, 21 unproven
   * - ``pair_select_regs``
     - 78bddcb
     - 3300f2e
     - ``START_ADDR`` read back through ``pair_select``
     - 2,265
     - as above, 21 unproven
   * - ``pin_timebase``
     - 90a7f06
     - 13e2545
     - Gray decode of the bound
     - 420
     - bit 15 left out of the half correction, 1 unproven
   * - ``pin_fifo``
     - 90a7f06
     - 13e2545
     - almost-full compare bit by bit
     - 413
     - OR taken as AND, 1 unproven
   * - ``fail_logger``
     - 90a7f06
     - 13e2545
     - fail counter saturation from the carry
     - 2,273
     - carry taken from bit 15, 1,024 unproven
   * - ``run_control``
     - 90a7f06
     - 13e2545
     - error address as a one-hot AND-OR
     - 359
     - first-error mask skips entry 0, 21 unproven
   * - ``flash_spi``
     - 90a7f06
     - 13e2545
     - limits tested bit by bit
     - 573
     - byte count bit 9 left out, 1 unproven
   * - ``host_engine_limits``
     - 90a7f06
     - 291dd6f
     - argument and length limits bit by bit
     - 2,630
     - payload length bit 3 left out, 1 unproven
   * - ``host_engine``
     - 90a7f06
     - 13e2545
     - the above, header sum and record limits
     - 2,542 of 2,562, ``sum_total`` excepted
     - as above, 21 unproven
   * - ``copies_delay_0``, ``_1``, ``_18``
     - 78bddcb^
     - 78bddcb
     - run control copies
     - 493, 494, 511
     - ``start_side`` without the abort, 2 unproven
   * - ``record_shift``
     - a2f14f8^
     - a2f14f8
     - fail record shifted instead of selected
     - 2,582
     - byte taken one bit low, 8 unproven

Every check passes with Yosys 0.69. ``make equiv`` takes 29 s with three
checks at a time (the engine rows 7 to 21 s each), and
``make equiv-planted`` 55 s with 13 of 13 changes found.

Side-by-side simulation
-----------------------

Where registers were moved or re-encoded, equivalence by name does not
apply, and the two versions are run together instead. ``make sidebyside``
runs ``tb/sidebyside/lockstep.py`` on every row of
``tb/sidebyside/benches.txt``. It exports the newer commit's RTL,
testbenches, cases and model and the earlier commit's RTL into
``build/sidebyside``, renames every module of the earlier RTL with an
``old_`` prefix and instantiates the earlier unit inside the newer one,
beside its logic and on the same inputs. An inout port reaches the earlier
unit through a weak copy of the line. Every output is compared with ``!==``
50 ps after every edge of every clock of the unit. The newer commit's own
testbench command then runs unchanged, so its references into the unit
still reach the new RTL. A bench fails on any mismatch, when the testbench
fails or when nothing was compared. It stops a simulation after 20
mismatches.

``make sidebyside-planted`` plants the change of ``tb/sidebyside/plants.txt``
in each newer copy and passes only if every bench then differs.

``tb/sidebyside/masks.txt`` may exclude an output of one bench from the
compare while a condition holds, written in the two units' signals (the
earlier unit's outputs are ``old__`` and the name). The tool stops when a
masked name is not an output of the unit. The match unit's part selects
(``match_parts``) move its rotation's jump at start one cycle later by
design (Pin path, Examination), so in that cycle the decide stage holds
another slot. The record queue writes the decide stage's fields into the
entry at its write pointer on every edge, so with an empty queue
``record_fields`` and ``record_stored`` show that slot and differ. The
bench compares them only while either unit has a record queued.

.. list-table::
   :header-rows: 1

   * - Bench
     - Earlier
     - New
     - Stimulus
     - Compares
     - Time
     - Planted change, first mismatch
   * - ``mdio_strobes``
     - 9817c3e^
     - 9817c3e
     - MDIO unit testbench, seeds 1 to 4
     - 448,000
     - 23 s
     - fall strobe a cycle early, ``phy_mdc``
   * - ``expander_take``
     - 989f5ae^
     - 989f5ae
     - expander unit cases, seeds 1 to 4 with 60 random cases each, and
       seed 1 with the real ring
     - 2,401,000
     - 363 s
     - first event's last flag from a count of 2, ``ev_valid``
   * - ``generator_pick``
     - c48fc15^
     - c48fc15
     - as above
     - 2,401,000
     - 372 s
     - vector value without its increment, ``ev_data``
   * - ``expander_cuts``
     - 90a7f06
     - 13e2545
     - as above
     - 2,278,000
     - 274 s
     - pass end one body word late, ``ring_pop``
   * - ``tree_cuts``
     - 90a7f06
     - 13e2545
     - merge tree unit testbench, seeds 1 to 4
     - 401,000
     - 116 s
     - guarantee compare on even bits only, ``active``
   * - ``memory_cuts``
     - 90a7f06
     - 13e2545
     - pattern memory unit testbench at the typical, fast and slow corners
     - 588,000
     - 406 s
     - ring room one eight early, ``sram_addr``
   * - ``regs_cuts``
     - 90a7f06
     - 13e2545
     - top-level control testbench
     - 25,000
     - 2 s
     - ``START_ADDR`` pair entries swapped, ``host_rdata``
   * - ``match_parts``
     - 660182f
     - be7b5cb
     - pin path unit testbenches, of which the match unit's instantiates
       the unit
     - 75,000
     - 82 s
     - ``turn_ahead`` one tick behind pin time, ``match_answer``

Compares are counted in thousands, at both edges of each clock. Every bench
passed when it was added; ``match_parts`` was run alone at be7b5cb and
found its planted change alone, and the other seven rows were not run again
then. The first seven benches passed together and ``make sidebyside-planted``
found 7 of 7 planted changes in 95 s. The register block sees only the register accesses of
the top-level control testbench, far fewer cycles than the other units. The
pattern memory testbench forces ``prefetch_parity`` to test its saturation,
so ``tb/sidebyside/mirror.txt`` forces the earlier unit's count with it.
Without that the bench differs from that force on, as it should.

LUT depth of the host engine
----------------------------

The six-level paths of the engine's timing rework were found with a listing
of LUT levels per register input. ``make lut-depth`` synthesizes the engine
of a commit as ``syn/ooc_engine.sh`` does and lists, with
``syn/lut_depth.py``, the LUT levels in front of every flip-flop input and
output port. A carry cell counts one level where it is entered through a LUT
input and none along its chain. The target lists 0878b9b and d1e9bc9 and
fails if ``LUT_DEPTH_COMMIT`` (``HEAD`` by default) has a path of more than
five levels.

.. list-table::
   :header-rows: 1

   * - Commit
     - Endpoints at 5 levels
     - Endpoints at 6 levels
     - Where the six-level endpoints are
   * - 0878b9b
     - 119
     - 185
     - ``cmd_wdata`` enables (36), ``rx_read_addr`` (11), ``tx_write_data``
       (8), ``local_byte_2`` (8), ``header_table`` (5) and 117 bits without
       an RTL name
   * - d1e9bc9
     - 167
     - 12
     - ``local_byte_2`` (4), ``header_table`` (3) and 5 bits without an RTL
       name
   * - 3089024
     - 137
     - 11
     - ``header_table`` (4), ``local_byte_2`` (3), the ``cmd_valid`` enable
       and 3 bits without an RTL name
   * - 00fd1ec
     - 91
     - 0
     - none

The rework of d1e9bc9 took out 173 of the 185 six-level endpoints, not all
of them. Its out-of-context limiting paths are five levels deep (Host engine,
Results), and the present engine has none deeper than five.

These figures are for the engine synthesized alone. In the full netlist the
same listing runs on one unit's registers (``--prefix``), counting LUT levels
from whatever drives the unit's inputs. ``make pack`` fails if the engine has
an endpoint deeper than six levels, or the MAC receiver or the flash
controller one deeper than five. The netlist of 44a6036, flattened before
mapping, had eight levels in each of the three and fails all three checks;
at 1e526ef, with the three units mapped apart (Host engine, Mapping in the
full netlist), they have six, five and four.
