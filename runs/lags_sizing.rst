Sizing by LAGS
==============

The first synthesis of the whole design, at the planned 64 lags, gave 40,084
cells against the planned 31,000. The correlator grows by about 320 cells a
lag, so we synthesized the even values around the estimate and took the one
whose logic cells (buffers and ties aside, as sign-off counts them) came
nearest 31,000.

Each row is one synthesis of the tree at commit 5ec6dae with the parameter
overridden on the command line (tools/synth.tcl with ``-parameter LAGS=N``),
slow corner, registers kept, before scan.

====  ======  ==================  ===========  ===========================
LAGS  cells   buffers and ties    logic cells  distance from 31,000
====  ======  ==================  ===========  ===========================
32    29,999  1,251               28,748       -2,252
34    30,712  1,256               29,456       -1,544
36    31,386  1,218               30,168       -832
38    32,174  1,439               30,735       -265
40    32,676  1,363               31,313       +313
64    40,084  1,769               38,315       +7,315
====  ======  ==================  ===========  ===========================

LAGS is 38 from here on. Counted with buffers, 34 would have been nearest
(30,712); we keep to sign-off's logic count because the buffers change with
every repair. The lag window shrinks to +-19 bits, which still holds the
16-bit dating error of a restart, and a full search takes 209 windows
(about 40,100 bit times, within the 131,072 allowed).

The synthesis estimate of the worst path is about -1.0 ns in the correlator's
peak tree at every size; at 64 lags the placed design met 8.68 ns with
0.96 ns to spare (Placement, first pass), so the estimate is pessimistic.

After the short count
---------------------

The short count and its tries at the neighbouring lags, added after RTL
freeze, grew the search unit. At commit e48366d (38 lags) synthesis gave
32,864 cells, 1,374 of them buffers and ties and 8 SRAMs: 31,482 logic
cells, 482 over the plan. The same tree with ``LAGS`` = 36 (parameter
changed in a copy, ``tools/synth.tcl`` as above) gave 32,085 cells, 1,275
buffers and ties: 30,802 logic cells, 198 under. LAGS is 36 from commit
0d57c14 on. The lag window shrinks to +-18 bits, which still holds the
16-bit dating error, and a full search takes 221 windows (about 42,400 bit
times, within the 227 windows of 1,024 bits that the requirement allows at
36 lags).

====  ======  ==================  ===========  ===========================
LAGS  cells   buffers and ties    logic cells  distance from 31,000
====  ======  ==================  ===========  ===========================
36    32,085  1,275               30,802       -198
38    32,864  1,374               31,482       +482
====  ======  ==================  ===========  ===========================

Release 1.1
-----------

The hand-over and the leads of release 1.1 grew the search and the tracker
again. Synthesis of commit 1142f0e with ``LAGS`` = 36 gave 33,520 cells,
1,382 of them buffers and ties: 32,138 logic cells, 1,138 over the plan. A
copy with ``LAGS`` = 34 (the parameter changed in ``rtl/bangkok_bss.sv``,
``tools/synth.tcl`` as above, draft RTL of release 1.1 without the one-line
change to the lead update that 1142f0e adds) gave 32,796 cells, 1,186 of
them buffers and ties: 31,610 logic cells, 610 over.

====  ======  ==================  ===========  ===========================
LAGS  cells   buffers and ties    logic cells  distance from 31,000
====  ======  ==================  ===========  ===========================
34    32,796  1,186               31,610       +610
36    33,520  1,382               32,138       +1,138
====  ======  ==================  ===========  ===========================

The fixes that followed the comparison with the model (commit de701ec: the
leads follow a window's changes of offset in its effect cycle, with a
subtraction per source, and the test for a negative index at the hand-over)
added more: synthesis of that commit gave 34,984 cells, 1,324 of them
buffers and ties, so 33,660 logic cells, 2,660 over the plan (whole sign-off
of release 1.1, size check). 34 lags were not synthesized again on that
commit; at about 290 cells a lag they would give about 33,100, and 26 lags
about 31,000.

So fewer lags would now come nearer the plan. Release 1.1 keeps 36: it is a
change to a released block whose correlator, lag window (+-18 bits around a
try, the dating error being 16) and every figure of the specification that
follows from ``E`` are those of release 1.0, and changing ``LAGS`` would
change all of them. The choice of ``LAGS`` stands open for the next full
implementation.

Release 1.2
-----------

For release 1.2 we measured how far fewer lags would bring the release 1.1
design. Commit aa29255 (the release 1.1 RTL, the same as de701ec) was
synthesized at 32, 34 and 36 lags. ``LAGS`` was changed in
``rtl/bangkok_bss.sv`` of a scratch copy and not committed, and each run
took the sources from ``design.json`` and ran ``tools/synth.tcl`` with
``flow/constraints/func.sdc`` as the build does. Cells are counted as
the sign-off's size check counts them, without the 8 SRAMs, so each count is
8 below the total of the cells report (34,992 at 36 lags). At 36 lags the
figures are those of the sign-off of release 1.1.

====  ======  ==================  ===========  ===========================
LAGS  cells   buffers and ties    logic cells  distance from 31,000
====  ======  ==================  ===========  ===========================
32    33,436  1,307               32,129       +1,129
34    34,328  1,343               32,985       +1,985
36    34,984  1,324               33,660       +2,660
====  ======  ==================  ===========  ===========================

The logic count falls by about 380 cells a lag between 36 and 32, more than
the 290 taken above, so the estimate of 26 lags for 31,000 does not hold.
Even 32 lags stay 1,129 cells over the plan. Fewer than 32 lags were not
synthesized, and none of these sizes was taken through layout. The synthesis
estimate meets the 8.68 ns clock at all three, with 0.04 to 0.09 ns to spare.

``LAGS`` stays 36 in release 1.2 because the bench cases follow from it,
as do the lag window (+-18 bits around a try) and the search of 221
windows. The planned size in the specification is corrected to the measured
33,660 logic cells at 36 lags (Specification, section Size).
