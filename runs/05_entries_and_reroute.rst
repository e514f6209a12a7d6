Tagged block entries and a second whole sign-off
================================================

After the first whole sign-off, three findings changed the RTL after its
freeze, and the layout was built again from synthesis in the frozen outline.
The flow is that of 7e7ee2d with the hold margin of 871f3fe, at eight
threads. The RTL is that of eda53b4 (tagged entries in 1718d20, the
registered tag match in eda53b4).

Causes and fixes
----------------

- Crossings. The search of the first run followed the raw resets through the
  test-mode bypass of the reset synchronizers into 1,823 registers::

     reset/core_rst_n fail apb_rst_n to u_regs.apb_prdata[0]: stage 1 of 2
     (u_regs.apb_prdata[0]) must feed one flip-flop of its own clock and
     nothing else ... and 1766 more

  Synthesis had merged the behavioural select into the reset logic, so no
  single gate had test_mode as a controlling input. The select is now an
  inverter, two AND gates and an OR gate of the kit behind ``me_test_mux``,
  kept by synthesis, and the AND gate that takes the raw reset has a constant
  output in func.
- Throughput. The stress case's blocks, run under the workload's conditions,
  gave 260.3 cycles per searched reference: the four block entries filled
  with blocks whose beats waited behind one search, and the array idled
  about 135 cycles at a time (776 cycles in the steady part). Blocks now
  carry a tag, take the lowest free entry, give it back once nothing is left
  to launch, and keep their beats in eight result slots. The same traffic
  then had no idle array cycle between the first and last beats of its
  steady part.
- The tag compare sat at the head of the launch path, where synthesis
  estimated 2 ps of slack. The match is registered.

The bench now reads R from the PARAMS register and runs its workload on a
frame of random blocks that repeats with a period of 32, measured over the
two middle periods.

Results
-------

============================== ======================== ========================
figure                         first route (d8297b7)    this run
============================== ======================== ========================
synthesized cells              62,967                   67,562
registers                      20,120                   21,450
synthesis estimate             met by 30 ps             met by 2 ps
placement, SS, ideal clocks    +7.0 ps                  -6.6 ps
routed setup at SS (flow)      +15.1 ps                 +12.5 ps
routed hold at FF (flow)       +5.4 ps                  +8.5 ps (after the ECO)
sign-off setup, func SS        passed                   +17.7 ps
sign-off hold, FF              +4.9 ps                  +8.2 ps
overflow, router violations    0, 0                     0, 0
placed instances               84,866                   85,479
utilization                    70.2%                    72.2%
IR drop VDD / VSS              2.43% / 2.04%            2.43% / 2.04%
power, workload at TT          143.6 mW                 143.4 mW
workload, cycles per reference 256.0 (placed blocks)    256.0 (random blocks)
============================== ======================== ========================

The routed layout's eight slew misses were repaired by the ECO stage (267
nets rerouted, 0 violations). The whole flow from synthesis to the ECO took
12 minutes.

Sign-off
--------

``make signoff`` (56 minutes with eight jobs) ended::

   FAIL  crossings    5 of 6 items passed
           fail pending/reset/core_rst_n: nothing fails under the pending row
           seaward_me:crossings:reset/core_rst_n: remove the row
           note: mode shift only shifts scan chains, and was not searched
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  goals        2 of 2 items passed
   FAIL  record       14 of 18 items passed
   SIGNOFF FAIL seaward_me (not signed off): 26 passed; failed: crossings,
   record; open: mutants

Every other check passed, among them slack (39 items in func and shift at
SS, TT and FF), equiv, rtl, gatesim, lvs, drc, routing, ir, electrical,
clocks and power. The crossing check now passes in func, so its pending row
was removed. The record holds the figures of the first route and has to be
written again. The mutants are drawn anew from the changed RTL: 23 of 30
are caught, and the survivors are analysed in the verification notes.

Not checked in this run: the power figure came from the non-periodic
random workload of 2f9ab7f, and the bench of this run was that commit's.
