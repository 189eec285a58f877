CI time: the case generator
===========================

The CI dry run of a19cfc3 took 42 min 45 s, about 35 minutes of it in
``make check-cases`` (run record "Release 1.5: the rejoin count"), with
``late`` and ``lead`` the longest runs. We timed each run of the generator
alone (``python3 model/gen_cases.py --jobs 1 <run>``) on the machine's 15
cores, three or four runs at a time beside other work (load average 4 to 26),
and sampled the Python stack every 5 ms of CPU time in ``late``, ``spread``,
``search`` and ``lead``.

Cause
-----

Almost all of the time went to the model's ``last_sent``, which walked the
output segment from its first index on every call to find the last index
sent by a given time. The register reads call it twice for every event while
a read is open, and ``lead`` has one segment of 126,540 outputs. In ``late``
on d508449::

   own time  56.8%  bss_model.py:last_sent
             13.3%  bss_model.py:ensure_send
              6.5%  bss_model.py:events_register

With that fixed, the next costs were the event loop, which worked out the
earliest end of all pending events again for each event it compared (59.2%
of ``lead``, 52.9% of ``search``), the register reads, which evaluated every
index between the two bounds (22.0% of ``late`` in ``events_register``), and
the barrier, which went through all of a phase's windows for every output
index (15.5% of ``lead``).

Fix
---

None of the changes alters a result. The send bounds of a segment only grow
with the index, so ``last_sent`` bisects those already worked out and works
out further ones one at a time, no further than before. The earliest end is
taken once per event. The register reads evaluate only the indices where a
membership, offset or event count can change. The barrier bisects the
windows, which start in order. The generator draws each stream bit once per
process, and a choice varied alone that the full enumeration already ran is
taken from it. This saves 5 of 45 model runs in ``lead``, 11 of 80 in
``spread``, 7 of 77 in ``search`` and 7 of 112 in ``lockstep``. Finally the
five longest runs go to the pool first.

After each change all twelve runs were made again and compared with
``diff -r`` against ``tests/cases``, and all were equal. For the bisection
of ``last_sent``, a scratch copy also ran the old walk after the new one on
every call in ``workload``, ``fade``, ``select``, ``resets``, ``rate1m`` and
``ring`` (50,493 calls) and found the same result with no further send
times worked out.

Results
-------

Seconds per run, one job each:

========  ==========  ==========
run       d508449     bc7d99e
========  ==========  ==========
lead      2,261       171
late      1,300       152
spread    903         216
search    703         173
lockstep  541         134
slips     258         44
ring      106         27
rate1m    42          32
resets    32          10
select    26          10
workload  8           4
fade      1           1
total     6,180       976
========  ==========  ==========

The steps for ``lead`` were 2,261 s, 581 s after the bisection of
``last_sent`` (acfeba1), 209 s with the event loop and register reads
and the stream bits (2926c94, 9d4ea02) and 171 s with the barrier
(878285d). The machine's load moved the figures by a fifth or more, so
``spread`` took 175 s before the barrier's change and 210 s after it.

``make check-cases`` took 5 min 14 s at 878285d, where ``search`` was
started after ``lead``. With the longest runs first, a fresh clone of bc7d99e
ran ``.ci/run`` (with ``env -i`` and an empty ``HOME``, held to four cores by
``taskset -c 4-7``) in 20 min 37 s and exited 0:

=====================================  ==============
step                                   time
=====================================  ==============
model tests and check-cases            4 min 31 s
sign-off function checks               14 min 26 s
synthesis to scan stitch, checks       1 min 40 s
whole CI                               20 min 37 s
=====================================  ==============

The mutant check took 866 s of the function checks, against 372 s in the
unpinned dry run of a19cfc3. It is the sign-off's own check and stays in CI.
With four generator jobs, check-cases ends with ``late`` and ``lockstep``
run one after the other on one worker (2 min 19 s and 2 min 10 s in that
CI run).

Release 1.7
-----------

A fresh clone of release 1.7's commit fcdeb61 ran ``.ci/run`` with ``env -i``
and an empty ``HOME``, unpinned, beside that commit's fresh-clone ``make
signoff`` and the project's negative checks, in 13 min 45 s and exited 0.
Its mutant check took 443 s.

Release 1.8
-----------

A fresh clone of commit 3b95f5a, with release 1.8's RTL, cases and layout
of record, ran ``.ci/run`` the same way, beside both grades' working-tree
sign-offs, in 13 min 35 s and exited 0. Its mutant check took 444 s; run
``select``'s case, made again in ``make check-cases``, takes 46 s to
generate, against 10 s before its new parts. A fresh clone of the release
commit 91262e2 ran it again beside that commit's fresh-clone ``make
signoff``: 12 min 22 s, exit 0, mutant check 361 s.

Release 1.9
-----------

A fresh clone of the release commit 1fe7f17 ran ``.ci/run`` with ``env -i``
and an empty ``HOME``, unpinned, beside that commit's fresh-clone ``make
signoff`` (then building its layout) and a bench run: 20 min 33 s, exit 0.
Its mutant check took 666 s (23 of 30, 16 of 20 in control logic, with the
extra bench), and the sign-off noted that the bench's runs took 72 s in
all, over the 40 s that it asks for so that gatesim and the mutants stay
quick. The three new runs of the extra bench added about 6 s of it, and
``rate1m`` alone takes about 22 s on a busy machine.

Not checked
-----------

CI was not run on eight cores, as ``make ci NPROC=8`` expects. Run times
beside other work vary, so the figures above are for these runs only. The
generator's list of the longest runs is kept by hand, and a long new run
left out of it goes to the pool after them.
