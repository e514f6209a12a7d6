Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each row gives the failing case, its severity,
the fix that the specification now carries, and the bench run or flow run
that covers it. Bench runs are named by their ``+test`` plusarg.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The drop test for survivor B needs survivor A's best, which is merged
       about 18 cycles after A's last candidate, while B must start the next
       cycle. Waiting costs 22 cycles per survivor and breaks throughput.
     - serious
     - The decision for rank j uses reference 0 and ranks 1 to j-2 only, in
       the specification and the model alike.
     - ``drops`` (a case where rank j-1's result would change the decision),
       ``workload`` (FIGURE cycles_per_ref)
   * - Window-row hand-over: at the loading edge row i+1 shows offset 14, so a
       17-place rotation gives columns 31, 0..14 and every candidate with dy of
       1 or more is wrong.
     - serious
     - 18 places at R = 16, derived from the cycle table in the specification
       for each legal R.
     - every run that checks results (hashed texture, distinct pixels in every
       column), ``workload``
   * - Seeds are late for a slow cache: with no survivors in block N-1, block
       N's six windows must be fetched and seeded within one 256-cycle search,
       which holds only up to about 43 cycles of latency.
     - serious
     - The throughput target states a hit latency of at most 32 cycles; the
       scheduler may run a later block's reference 0 first.
     - ``workload`` (latency 32), ``slowcache`` (latency 60 to 100, results)
   * - Interleaved blocks share state: R0(N) best 5000, R0(N+1) best 800,
       margin 500; a shared block best drops N's first ranked reference (seed
       3000) that N's own best keeps, and N+1's beat overtakes N's.
     - serious
     - Seeds, ranking, block best and held result beats for each block in
       flight; a search starts only when the result unit has room.
     - ``interleave`` (these numbers), ``backpressure``
   * - A reset of one domain alone creates or loses events: an APB reset flips
       the start toggle, a core reset makes a stale toggle look new and leaves
       BUSY set, a core reset right after a done toggle shortens it.
     - serious
     - Reset states cross as levels with a handshake; the receiving edge
       register follows the toggle while the sender is in reset and three
       cycles after its own reset; ABORT on a core reset; START refused while
       busy.
     - ``core_reset``, ``apb_reset``
   * - The reciprocal entry for a distance of 1 is 16384 and needs 15 bits; a
       negative d0 indexes past the table.
     - serious
     - 15-bit entries, a 15 x 6 x 15 multiply, d0 taken as its magnitude with
       its sign moved to the numerator, d0 = 0 projects to zero.
     - ``projection`` (d0 = 1, 0, negative, clamped at 31)
   * - A projection clamped to +16383 rounds to a centre of 2048 pel and the
       search reaches 2055 pel, which wraps in 15 bits.
     - serious
     - Window centres clamped to -2039..+2040 full pel before fetch, seed and
       search.
     - ``projection`` (saturating vectors, predicted vector at the limit)
   * - A fill and a read meet on one window macro: slot 4 is refilled while
       its partner slot 5 is searched, and ``wdat`` cannot wait.
     - serious
     - A fill only to a slot whose partner is free or neither searched nor
       next; a search never starts on a macro being filled.
     - ``stress`` (random latency and bursts, all results checked)
   * - ``blk_ready`` from a synchronously reset flop stays 1 for the edge after
       the reset asserts, so a beat is retired that the reset drops. The same
       holds for ``wreq_valid``, ``res_valid`` and ``apb_pready``.
     - serious
     - The handshake outputs are gated by the same reset flip-flop that resets
       their logic, so both act in one cycle.
     - ``core_reset``, ``apb_reset`` (no transfer while the reset acts)
   * - The floorplan packs 48,000 cells west of the macros: the west zone runs
       at 72% to 95% while two macro columns with a 30 um channel hold 4,000.
     - serious
     - The array goes into a channel of about 55 um between the macro columns;
       region densities are derived from the trial netlist.
     - placed trial netlist (density per region, overflow), floorplan check
   * - At R = 8, with block rows i and i+8 in array row i, row 7 needs a window
       row that row 0 overwrote 14 cycles earlier.
     - minor
     - Array row i serves block rows 2i and 2i+1.
     - R = 8 simulation of the model's cases, outside sign-off
   * - The 540 ps stage budget assumes SLVT flops; with LVT scan flops it is
       about 490 ps, and SLVT flops alone would take 14 to 23% of the cells.
     - minor
     - Stages cut to 490 ps with LVT scan flops; SLVT kept for the running-best
       loop and repair; SLVT share reported.
     - placed timing of the trial netlist, Vt-mix script

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With ``res_ready`` only entering a flip-flop, beat A taken in cycle 5
       is still offered in cycle 6 and taken twice; the same on ``wreq``
       returns 32 rows with no slot.
     - serious
     - ``res_ready`` and ``wreq_ready`` go to the valid flip-flop of their
       interface; a new beat or request is loaded only while valid is 0.
     - ``backpressure`` and ``stress`` (no beat or request taken twice, valid
       and data held until taken)
   * - After an APB reset the start toggle and the APB reset level cross
       through separate synchronizers; if the toggle comes out first, the
       engine starts a false frame and stays busy.
     - serious
     - The receiving side passes a toggle through two more flip-flops than the
       reset level before its edge register, so the level always masks first.
     - ``apb_reset`` (reset at a random phase, no false start); the skew itself
       is not simulated, the structure is the fix
   * - A core reset of three core cycles falls between two APB edges, so the
       APB side sets no ABORT and may take the cleared done toggle for a done.
     - serious
     - Each domain's reset level is held until the other domain has answered
       it and the domain has been out of reset for three cycles.
     - ``core_reset`` (a one-cycle reset pulse still reports ABORT)
   * - Handshake outputs gated straight by an asynchronous reset change at any
       time, so a neighbour can break setup or hold on them.
     - serious
     - The gates come from a copy of the last flip-flop of the reset
       synchronizer chain, so they change only at a clock edge and their path
       to the pin is timed.
     - ``core_reset`` (outputs fall at the stated edge, reset at a random
       phase); port budgets in the timing checks
   * - A START written while the engine is in reset is accepted and then lost,
       and just after the release a new frame can be reported as aborted.
     - serious
     - START is refused while CORE_RESET reads 1, and the engine releases its
       reset level only after its own three-cycle mask has ended.
     - ``apb`` (START while CORE_RESET refused), ``core_reset``
   * - A drop decided when the next search can start depends on
       ``res_ready``: with the array stalled, rank 2 is judged against rank 1's
       result instead of reference 0's.
     - serious
     - The decision for rank j uses reference 0 and ranks 1 to j-2 only,
       whatever the stalls.
     - ``backpressure`` (long ``res_ready`` stalls, results checked against the
       untimed model), ``drops``

Block entries and result slots
------------------------------

Random traffic under the throughput conditions (the stress case's blocks,
cache at 32 cycles, ``res_ready`` always 1) measured 260.3 cycles per
searched reference with one result store per block entry. A block with a
search still running held its entry, and the blocks behind it that dropped
every reference held theirs until its beats had left, so no new block could
enter and the array idled about 135 cycles at a time. The change gives each
block a tag, eight result slots and the lowest free entry, and frees an
entry once its block has nothing left to launch. The changed plan was read
from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The stated bound of 256 x 16 / R and the port measurement disagree in
       random traffic: one or two early reference-0 searches may run before
       either end of the steady part, so the count of searches is off.
     - serious
     - The workload frame repeats a sequence of random blocks, and the steady
       part spans whole periods, so both ends see the same state.
     - ``workload`` (FIGURE cycles_per_ref)
   * - Once its entry is freed, the block's last search could read a
       descriptor that a new block has overwritten.
     - serious
     - The specification states what the search takes with it at launch (tag,
       reference, rank, window centre, the predicted vector within three
       cycles) and that the entry is read only in the first 16 cycles.
     - ``stress``, ``workload`` (blocks offered at every cycle, every beat
       compared with the model)
   * - The release delay of 20 cycles was given without its derivation, and
       at R = 8 the block rows might be read again.
     - minor
     - At either R the array reads the 16 block rows in the 16 cycles after a
       launch. The last rank is decided at most about 20 cycles into the last
       search, so the entry frees about 40 cycles after the last launch.
     - every run at R = 16; the R = 8 workload run
   * - "Eight blocks wait while four more enter" counted twelve blocks.
     - minor
     - At most eight blocks hold result slots, at most four of them also
       entries. A slot is freed when its block's last beat moves into the
       output register, so at the pins nine blocks can be outstanding.
     - ``backpressure`` (long ``res_ready`` stalls fill the slots)
   * - Frame boundaries and a core reset were not covered by the new rules.
     - minor
     - Tags run on across frames, the next frame's blocks enter only after
       its START, which follows DONE, and a core reset frees every entry,
       slot and release count.
     - ``projection`` (three frames in turn), ``core_reset`` (a reset in
       mid-traffic, then the frame again)
   * - A slot could send a stale beat of the block that used its tag before.
     - question
     - Each beat has a present flag, cleared when the beat is taken.
     - ``backpressure``, ``stress``
   * - The window slots may not cover a released block's last search beside
       two new contexts.
     - question
     - That case needs 12 projected windows, two reference-0 windows and the
       running search's, 15 of the 16 slots.
     - ``stress``, ``slowcache``

Review of the 1.6 GHz grade
---------------------------

The section "The 1.6 GHz grade" of the specification was reviewed from the
requirements, the grade's limits and that section alone. Runs named here
are those of the grade's flow (``make grade-eco``) and its sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The tree's skew bound of 30 ps leaves about 1 ps against 5% of
       625 ps (31.25 ps) for the registers of port paths, and is a target on
       estimated parasitics, while sign-off measures extracted and derated
       arrivals.
     - serious
     - The section states the sign-off rule: at every corner each register on
       a port path lies within 5% of the period or 30 ps of the mean arrival.
       The wide-interface registers are ungated and stand next to their pins,
       so they share the leaves around the mean. The spread is measured on
       the routed layout, not taken from the bound.
     - sign-off ``clocks`` (port skew at SS, TT and FF), own check
       ``check-port-clock`` on the grade's layout (``make grade-checks``)
   * - Hold is repaired on extracted routes only in the ECO stage, so a flow
       that stops after detailed routing can show hold misses, and the plan
       named no corner, mode or port for the repair.
     - serious
     - Every stage repairs hold at the fast corner with the slow one loaded,
       on the constraints with ``scan_en`` and ``test_mode`` free, so shift
       and capture paths and the port inputs are repaired together. CI runs
       the grade's flow through the ECO stage and judges the report written
       after it.
     - CI steps ``grade-layout`` and ``grade-routed``; sign-off ``slack``
       (hold in func and shift at SS, TT and FF)
   * - The window-register to absolute-difference path keeps about 4 ps at
       625 ps, and only without a hold buffer. The ECO's 10 ps hold margin
       could add one again where the short path holds by under 10 ps.
     - serious
     - Hold repair sizes and buffers only where setup keeps its slack, and
       the section gives the fallback: a register stage on ``win_next`` at the
       boundary rows, an RTL change that the grade does not make.
     - sign-off ``slack`` (setup at SS); the rows' clock figures with
       ``scripts/array_paths.tcl`` in the run record "Layout of the 1.6 GHz
       grade"
   * - Port budgets left out the setup uncertainty: ``res`` has 625 - 365 -
       20 = 240 ps inside the block, not 260 ps, and the APB 2,850 ps.
     - minor
     - The table gives each port path the period less the port delay and the
       uncertainty.
     - sign-off ``slack`` (port paths in func at SS)
   * - The stage budget counted no skew, and the table mixed derated report
       figures with undrated logic.
     - minor
     - The section states that the budgets hold with ideal clocks and an
       allowance of 18 ps for derated branches, and that skew between leaves
       comes out of the slack that sign-off reports.
     - sign-off ``slack``
   * - The running-best estimate of +19 ps is within the error between the
       flow's extraction and sign-off's, and no check was named for it.
     - minor
     - ``running_best`` is its own path group in the constraints, and the own
       check fails on negative slack of that group at SS on the routed layout.
     - own check ``check-running-best`` (``make grade-checks``); sign-off
       ``slack``
   * - Neither the 28% SLVT limit nor the 20% reserve had a check, and the
       share had no stated denominator.
     - minor
     - The own Vt check counts the SLVT standard cells of the routed netlist
       against all its standard cells, and on the grade it fails above 20%.
     - own check ``check-vt`` with a limit of 20% (``make grade-checks``)
   * - The macro read budget did not say how the macros' 10% derate meets
       the 5% of every cell, and its figures were not marked as estimates.
     - minor
     - The constraints set 10% on the macro cells in place of 5%, not on top
       of it. The macro read row is marked as an estimate, because the
       macros have a typical view only.
     - sign-off ``slack`` (its note names the paths through the macros as
       estimates)
   * - Placement with ideal clocks ranked the floorplans poorly: the 1.0
       floorplan read +8.5 ps there and -63.8 ps after the tree on the
       netlist synthesized at 625 ps. One step of the fence trials changed
       two rules at once.
     - question
     - The fence of two boxes was also compared after the tree on the
       netlist synthesized at 590 ps (-142.6 ps setup and -189.7 ps hold,
       against +5.5 and +4.5 ps without a fence). The membership step is
       reported as one step.
     - run record "Floorplan trials of the 1.6 GHz grade"

Review of the low-power release
-------------------------------

The section "The low-power release" of the specification was reviewed from
the requirements, the release's limits and configuration, the power patch
and the flow scripts under ``flow/lp``, with the first layouts of the
release at hand. Runs named here are those of the release's flow
(``make lp-eco``) and its sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A west strip of 14.008 um lost its rows at the tap insertion, so the
       487 west pins had no cells beside them, and the window pin register
       and its gate stood across the west column. The floorplan check still
       passed.
     - serious
     - The strip is 15 um (704 rows). The floorplan stage stops if no row
       stands west of the west column, and the floorplan check fails if
       the region west of the column has no rows or no cells.
     - floorplan check ``west_rows`` (``make lp-check-floorplan``, which
       fails the 14 um trial's placement); sign-off port budgets
   * - The window pin register's gate took its enable straight from
       ``wdat_valid``, an input port, and moved the 256 port registers onto
       a gated branch, against the rule that wide-interface inputs are
       captured by ungated registers next to their pins.
     - serious
     - The gate is removed and the window pin register stays ungated. The
       seeds' difference and sum registers, whose stage valid comes from a
       register, are gated in its place.
     - sign-off ``slack`` (port budgets), own check ``check-port-clocks``
       (``make lp-checks``)
   * - The levers' estimates summed to 6.3 to 7.3 mW against the 6.81 mW
       needed, with no total and no margin. 2,464 of the 3,599 bits that
       synthesis gated sit behind the result slots' gates of the RTL, and
       the first layout read 61.6 mW.
     - serious
     - Each lever is given with its measured figure from the release's
       layouts, and the total against the goal. The nested gates stay,
       because without them the slots' words keep 2,464 enable
       multiplexers (66,691 cells against 61,931).
     - sign-off goal ``logic_power_mw`` (``make signoff-1.3``), split by
       ``scripts/power_split.py``
   * - Placement repair buffered some shift nets before the new scan order,
       and 27 buffers and inverters drove nothing afterwards.
     - minor
     - The scan order removes every repeater that it leaves without a load,
       and the one before it if that then drives nothing.
     - the clock-tree stage's log line (``repeaters left without a load
       removed``); sign-off ``structure``
   * - The scan order accepted a next clock net up to 10 ps later, although
       any later net still needs a buffer by the section's own hold
       arithmetic.
     - minor
     - The order accepts only a net that arrives no later at FF, within
       10 um of the nearest flip-flop.
     - ``scripts/hold_classes.tcl`` on the release's final layout (scan
       inputs behind hold buffers)
   * - The clock-tree plan gave no figures, the cluster lever stood only in
       the table, and the run record that the section named did not exist.
     - minor
     - The tree is built as in release 1.0 and the section says so. The
       run record "Low-power layout" gives clock-tree buffers, clock wire
       and ``clock_power_mw`` against release 1.1.
     - run record "Low-power layout"; sign-off ``clocks``
   * - Several figures disagreed: the RTL gate table's sum, the channel's
       row area, the density that the array's need was taken at, and a
       macro clock estimate without a number. A settings comment still put
       the block buffers against the west column.
     - minor
     - The figures are taken again from the floorplan report and the power
       reports, the macro clock figure is given as an estimate (48.4 mW by
       the models), and the comment is corrected.
     - run record "Low-power layout"
   * - The levers gave no area or timing cost, and the earlier section on
       clock gates still said that synthesis infers no gate.
     - minor
     - The levers table gives cells and slack, and the low-power section
       gives release 1.3's clock gates in a table of their own.
     - synthesis summary of the release's netlist; sign-off ``slack``

Review of the reset crossings
-----------------------------

The crossings of release 1.4 were worked through again against the rule
that a reset of one domain does not create or lose an event in the other.
Each sending toggle was cleared by its own domain's reset, so the other
side had to ignore its toggle while that reset was seen, and the same mask
hid real events in flight. Releases 1.0 to 1.4 have the first two faults
and releases 1.1 to 1.4 the third. Release 1.5 carries the fixes
(``eco/crossings.patch``). The rows above give the crossings' earlier
fixes, which releases 1.0 to 1.4 keep.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A START that ends in the first four APB cycles after an APB reset is
       accepted, but its toggle reaches the engine inside the mask of the
       APB reset and is absorbed. BUSY stays 1 until the next reset. A START
       that ends just before an APB reset acts is lost the same way when
       ``core_clk`` is slow.
     - serious
     - The start toggle keeps its value through the APB reset and is
       cleared only while both resets act, so the engine needs no mask for
       an APB reset alone.
     - ``start_after_apb_reset`` (START at each of the first five APB edges
       after the domain leaves reset, each frame ending with DONE), folded
       into ``apb_reset``
   * - An engine reset within about 20 core cycles after a frame's last
       beat loses the frame's DONE: the done event was sent two edges after
       the beat, and the APB side's mask for the engine reset absorbed a
       toggle already in flight.
     - serious
     - The done toggle moves at the edge that takes the last beat and keeps
       its value through the engine's reset, so the APB side needs no mask
       for an engine reset alone.
     - ``done_core_reset`` (engine reset swept from the beat's first edge to
       30 cycles after it, and a beat taken at the first or second edge
       after the pin falls, STATUS 0x06 each time, at 16 and 8 rows),
       folded into ``core_reset``
   * - An engine reset clears SEARCHED while the APB side passes the count
       to ``apb_prdata``, so a read can return a mix of the old count and 0
       or a metastable value. RTL simulation shows only clean values.
     - serious
     - The engine clears the count only once the APB side has answered its
       reset level, and the APB side reads 0 while CORE_RESET reads 1, so
       the count never moves while it can be read.
     - the wrapper's check that the count does not change while BUSY and
       CORE_RESET both read 0, in every run of ``tb/run_bench.sh``; the
       crossing waiver in the sign-off configuration

Review of overlapping resets
----------------------------

Release 1.5 cleared each toggle while its own reset acted and it saw the
other domain's reset level, and the receiver ignored its toggle from that
level's arrival until three of its cycles after its own level fell. The
sender's view of the level lags the receiver's, so with resets a few cycles
apart the clear arrived after the mask, and where the mask did cover it, it
also hid a real event. Release 1.5 has the first three faults, and releases
1.0 to 1.5 the fourth. Release 1.6 carries the fixes (``eco/resets.patch``).
The interface now defines "both resets at once" at the pins: each pin falls
before the other domain has left reset.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An engine reset pulse, then an APB reset that acts while the APB
       side still sees the engine's level: the start toggle is cleared
       after the engine's mask has ended, and the engine runs a frame that
       nobody started. BUSY stays 1 and every START is refused.
     - serious
     - The APB side raises ``start_clear`` a cycle before it clears the
       start toggle, clears it only while its reset lasts past the next
       edge, and the engine ignores the toggle while it sees
       ``start_clear``.
     - ``apb_reset_overlap`` (APB reset pin swept across the engine reset
       pin), folded into ``apb_reset``; the crossing bench
   * - An APB reset, then an engine reset whose pin falls 13 to 20 ns after
       the APB domain has left reset: the engine still sees the APB level,
       clears the done toggle, and the APB side's mask has ended when the
       change arrives, so DONE is set with no frame.
     - serious
     - The engine clears the done toggle only while it sees the APB domain
       in reset, from the first retiming flip-flop of the APB reset, which
       ends a cycle before the domain leaves reset. It raises
       ``done_clear`` first and holds it until the APB side has answered,
       and the APB side ignores the toggle while it sees ``done_clear`` and
       three cycles after.
     - ``core_reset_overlap`` (engine reset pin swept from the APB domain's
       exit from reset), folded into ``core_reset``; the crossing bench
   * - In the same sequence, a frame whose last beat is taken a few cycles
       before the engine reset loses its DONE, though the APB reset had
       ended first.
     - serious
     - The same fix: the engine reset no longer clears the toggle, and no
       mask is raised, in a reset of one domain alone.
     - ``core_reset_overlap`` (last beat taken before an engine reset of
       one domain alone, STATUS 0x06)
   * - A frame that ends in the last APB cycles of an APB reset sets DONE
       after the reset, but the reset cleared the hold of the engine's busy
       level, so a START accepted in the first cycles after the reset is
       followed by the old frame's DONE, and BUSY falls with the new frame
       still running. The crossing bench found it at clock ratios of 15 and
       more. At the rated clocks it takes, by our reasoning, a START in the
       first APB cycle after the reset, and no run showed it there.
     - moderate
     - The hold runs on through an APB reset, and only an APB reset while
       CORE_RESET reads 1 clears it.
     - the crossing bench
