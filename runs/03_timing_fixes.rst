Long paths cut in the RTL
=========================

The first placement missed by 136.5 ps (see First placement). The RTL of
dc2ca39 cuts the paths that it showed, and the layout now reads LVT and SLVT
views only, as synthesis does. Results did not change: all bench runs pass
and the workload still measures 256.0 cycles per searched reference.

Each placement below is ``make place`` at SS with ideal clocks, before the
tree and before any timing repair.

=============================================== ========== ========= ===========
run                                             WNS (ps)   TNS (ns)  violating
=============================================== ========== ========= ===========
first placement (RTL 8ce4a62, RVT read)         -136.5     -7.33     324
same netlist, LVT and SLVT only                 -178.3     -3.62     52
RTL dc2ca39, LVT and SLVT only                  +7.0       0         0
=============================================== ========== ========= ===========

Reading the views that synthesis used took the number of failing endpoints
from 324 to 52 but moved the worst path: one array row's adder tree, a chain
of nine full adders, came out 178 ps late. The changes that followed in the
RTL:

- scheduler: the decisions that read a seed by the rank index were the
  worst paths (about 18 levels from ``u_rank.min_index_q``). Each block in
  flight now keeps the reference of its next rank one-hot and compares every
  seed with the limit ahead, so a decision reads no seed by index;
- array rows and seed unit: the absolute differences go through 3:2
  compressors and the partial sums pass between rows as two words, in
  carry-save form; the last row adds them;
- projection: the multiply was rebuilt over its stages; it is off the
  throughput path.

The running-best loop was not touched and stays one cycle.
