Release 1.0
===========

Release 1.0 of bangkok-bss is the flat block ``bangkok_bss`` in IHP SG13G2,
built from commit f1b52b2. It is **not signed off**: the sign-off
ends OPEN on the mutant score alone (23 of 30 over all modules against a bar
of 26). Every other check passes, and so do the project's own checks (run
record "Release sign-off"). ``signoff run --release`` fails on that one item,
since nothing may stay open at a release; its 30 other checks pass.

Contents
--------

============================  =====================================================
item                          where
============================  =====================================================
RTL                           rtl/, one module per file, ``LAGS`` = 36
testbench and model           tb/, model/, tests/cases/ (twelve runs)
constraints by mode           flow/constraints/ (func, shift)
flow scripts                  flow/, tools/ (synthesis, floorplan, grid, scan,
                              placement, clock trees, routing, ECO, views)
sign-off configuration        signoff/ (limits copied unchanged, pending list)
specification and notes       doc/spec.rst, doc/interface.rst,
                              doc/integration.rst, doc/design_review.rst
run records                   runs/
============================  =====================================================

Views
-----

Committed under ``handoff/`` by ``make handoff`` and compared with the ones
just built by the sign-off's ``rebuilt`` check:

- ``bangkok_bss.lef``: the abstract, die 2,229.12 x 1,598.94 um, pins on
  Metal2 (south) and Metal3 (west and east), supplies on the TopMetal1 straps,
  nothing on TopVia2 or TopMetal2, the keep-out left open;
- ``bangkok_bss_slow_1p08V_125C.lib``, ``bangkok_bss_typ_1p20V_25C.lib`` and
  ``bangkok_bss_fast_1p32V_m40C.lib``: timing models, one corner per session;
- ``bangkok_bss_func.sdc`` and ``bangkok_bss_shift.sdc``: the hand-off
  constraints, each exception with its reason.

``make views`` also builds the GDS, the netlist and the SPEF under
``build/views``. They are not committed.

Known limits
------------

- Mutant score over all modules 23 of 30 (bar 26); the survivors and the
  analysis are in the test plan (tb/README.rst, section Mutants).
- A restarted source that leads the latest combined source rejoins within
  2,048 bits up to about 1,340 bits of lead with an unchanged delay and about
  960 bits with a delay moved by less than the lag window. Beyond about 1,840 to
  1,940 bits no design can (the specification, section Restart and rejoin);
  leads between are missed.
- Review cases T2, T5 and T6 of the short count are open
  (doc/design_review.rst).
- No metal fill; the kit's density rules fail without it, and fill is left
  to the chip (doc/integration.rst, section Fill and density).
- The static drop was judged against an assumed TopMetal2 grid of 200 um a
  net (doc/integration.rst, section Supplies and feed points).
- The SRAMs have no view of their inside for LVS (black boxes), as the
  sign-off treats them.
