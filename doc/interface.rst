bangkok-bss interface
=====================

This is what bangkok-bss shows at its ports and registers, with enough detail
to verify it from outside. The function behind the ports is given in the
specification (doc/spec.rst).

Ports
-----

=====================  ===  =====  ============  ====  =========================================
port                   dir  width  timed on      edge  meaning
=====================  ===  =====  ============  ====  =========================================
core_clk               in   1                    S     core clock, 115.2 MHz
rst_n                  in   1      async         S     chip reset, active low
src_clk0..3            in   1                    W     station clocks, 1 to 19.2 MHz, stop low
src_soft0..3           in   4      src_clkN      W     soft bit: bit 3 hard decision, bits 2:0
                                                       magnitude of the LLR
src_valid0..3          in   1      src_clkN      W     a soft bit is present in this cycle
src_lock0..3           in   1      async         W     the station's bit synchronizer is locked
out_valid              out  1      core_clk      E     one-cycle strobe per combined bit
out_soft               out  4      core_clk      E     combined soft bit, same format as inputs
out_hard               out  1      core_clk      E     combined hard bit, equal to out_soft[3]
out_src                out  3      core_clk      E     0 to 3: the one source used; 4: a weighted
                                                       sum of two or more
ring_clk               in   1                    S     ring clock, 25 MHz, runs during accesses
ring_in_data           in   16     ring_clk      S     ring word from the previous stage
ring_in_valid          in   1      ring_clk      S     ring word present
ring_out_data          out  16     ring_clk      S     ring word to the next stage
ring_out_valid         out  1      ring_clk      S     ring word present
test_mode              in   1      static        S     every reset from test_rst_n
test_rst_n             in   1      static        S     reset of every domain in test mode
scan_en                in   1      static        S     scan shift enable
scan_in, scan_out      in,  13     chain clock   S     scan chains; see Test
                       out
=====================  ===  =====  ============  ====  =========================================

Each signal pin sits on the edge that the table gives, on the layer below.
The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps.

====  =====  ======
edge  side   layer
====  =====  ======
S     south  Metal2
W     west   Metal3
E     east   Metal3
====  =====  ======

Inputs are sampled on the rising edge of their clock; outputs change after
it. ``out_soft``, ``out_hard`` and ``out_src`` hold their value between
strobes. The output has no back-pressure.

Source ports
------------

A soft bit is accepted on a rising edge of ``src_clkN`` where
``src_validN`` is high and the source's domain is out of reset. Bits on the
first two rising edges of ``src_clkN`` after ``src_lockN`` rises are
ignored, and the bit on the third is the first accepted, index 0. Each
accepted bit increments the index. ``src_lockN`` low holds the source's domain in reset.

The station is expected to drop ``src_lockN`` at least two source cycles
before it stops ``src_clkN`` (low), and to raise it no sooner than 16 clean
cycles after the clock restarts. The clock may restart at any rate from 1 to
19.2 MHz.

Output
------

``out_valid`` is high for one core cycle per combined bit, at most once every
two cycles and once every 6 cycles on average at 19.2 Mb/s. The bits, their
order and ``out_src`` follow the specification, sections Output and Combining.
Leaving and joining sources never drop or repeat an output bit. When the
last tracked source stops while another source with lock is still searching,
that source is made the reference and the output resumes within the gap
that the specification gives (section No tracked source left). ``out_valid``
stays low in the gap. Where the output resumes, bits may be repeated or left
out: up to the new reference's dating error (16 bits for an unchanged
delay), up to its delay change for a searching source whose delay moved
(at most 51 bits within its tries), and up to its unknown delay for an
acquiring one (at most the spread, 3,968 bits). Indices before its first
bit are skipped, at most ``M`` plus its lead plus 16 bits. Sources restarted
later are dated against the new reference, so a frame moved by a delay
change can cost them one or two further tries.

Register ring
-------------

The block is one stage of a 16-bit daisy-chained ring. Each stage forwards
every word it receives one ring cycle later, so ``ring_out`` repeats
``ring_in`` with a latency of one cycle, except for the two changes below.

Frames
~~~~~~

An access is a run of frames between idle cycles (``ring_in_valid`` low).
The ring clock runs only during an access, and every access begins with at
least two idle ring cycles and ends with at least two. A frame is four
consecutive valid words; after any idle cycle the next valid word starts a
new frame.

====  =====================================================================
word  contents
====  =====================================================================
0     command: bit 15 write (1) or read (0), bits 14:12 hop count, bits 11:8
      zero, bits 7:0 register address
1     write data; for a read, forwarded unchanged
2     forwarded unchanged
3     for a read handled here, replaced by the register's value; otherwise
      forwarded unchanged
====  =====================================================================

A stage handles a frame whose hop count is 0 when it arrives, and forwards
every frame with its hop count decreased by one (0 becomes 7). The
controller addresses the block by the number of stages ahead of it, and sees
the read data come back round the ring. A frame cut short by an idle cycle is
forwarded as far as it came, with its hop count decreased. A read cut short has no effect, and neither has a write
cut short before word 1; a write whose word 1 arrived takes effect, because
it is handed to the core on that word's edge.

Writes and reads
~~~~~~~~~~~~~~~~

A write takes effect in the core on the third core edge after the ring edge
that captured word 1 (within about 30 ns). A read returns the register's
value as sampled in one core cycle between the ring edges that captured
words 0 and 2; every field of it comes from that same cycle.

Registers
~~~~~~~~~

Reads of unlisted addresses return 0, and writes to them or to read-only
registers are ignored. Bits that a register does not list read 0, and a
write takes only the listed bits (a write of 0x1234 to HYST leaves 0x34).

=======  ===========  ===  ===========  =====================================
address  name         acc  reset        fields
=======  ===========  ===  ===========  =====================================
0x00     ID           R    0xB550       block identifier
0x01     PARAM        R    36 (LAGS)    lags per correlator pair
0x02     CONTROL      RW   0x0003       bit 0 MODE: 1 combine, 0 select;
                                        bit 1 COUNT: 1 the rejoin count
                                        runs, 0 it takes no source
0x03     HYST         RW   16           bits 7:0 quality hysteresis
0x04     THRESHOLD    RW   640          bits 10:0 peak threshold
0x05     STATUS       R    0            bits 1:0 reference source, bit 2
                                        reference valid, bits 7:4 combined
                                        set (bit 4 + i for source i)
0x06     WINDOWS      R    0            windows finished, wraps at 16 bits
0x07     OUT_COUNT    R    0            output bits sent, low 16 bits
0x08     CLEAR        W    none         any write clears WINDOWS, OUT_COUNT
                                        and every SRC_EVENTS; reads 0
0x10+i   SRC_STATE    R    0            bits 2:0 state (0 STOPPED, 1 FILLING,
                                        2 SEARCH, 3 ACQUIRE, 4 TRACKED), bit 3
                                        combined, bit 4 synchronized lock
0x14+i   SRC_QUALITY  R    0            bits 7:0 quality of the last block
                                        received from source i
0x18+i   SRC_OFFSET   R    0            bits 13:0 offset o(i) as the
                                        output path uses it: a change found
                                        by a window shows from its effect
                                        index on
0x1C+i   SRC_EVENTS   R    0            bits 7:0 slips, bits 15:8 joins, each
                                        wrapping; a window's slip or join
                                        counts from its effect index on, a
                                        join of the rejoin count from its
                                        join index
=======  ===========  ===  ===========  =====================================

STATUS bits 1:0 give the reference of the window under way or last started,
set also by a hand-over or a new frame. Bit 2 falls with that source's
synchronized lock, and bits 1:0 keep their value. WINDOWS counts every
window that takes its turn, one moved on by a dating included. Windows passed
over when the schedule resumes after a new frame or a hand-over are not
counted.

SRC_STATE bits 2:0 and STATUS bits 2:0 come from the search side, SRC_STATE
bit 3 and STATUS bits 7:4 from the output path, and SRC_STATE bit 4 from the
lock's synchronizer, and a read takes all of them from one core cycle. A
stop clears the combined bit in the cycle in which the synchronized lock
falls, one core cycle before the state reads STOPPED. A join of the rejoin
count, a hand-over or a new frame sets the state to TRACKED 1 to 3 core
cycles before the combined bit is set (in every run of the bench, run record
Release 1.9). A change that a window finds shows in the state at the
window's result and in the combined bits from its effect index, as it does
in SRC_OFFSET.

SRC_QUALITY takes a block's quality a few core cycles after the source edge
that follows the block's last bit, and keeps it while the source is stopped.
A block whose last bit comes less than two source cycles before
``src_lockN`` falls may be lost. It is never recorded with another sum, so
a lost block leaves the quality of the block before it.

A source that joined on a short count or on the rejoin count and is not yet
confirmed (provisional, see the specification, sections Effect of a window
and Rejoin count) reads as TRACKED in SRC_STATE, and SRC_OFFSET shows a join
of the rejoin count from its join index.
A source made the reference with no tracked source left reads as TRACKED
from that cycle, and its join counts in SRC_EVENTS from its join index, as
for any other join.

Where requests meet
-------------------

==========================================  ====================================
case                                        outcome
==========================================  ====================================
a ring write to CLEAR in the core cycle     the clear wins; that increment is
in which a counter increments               lost
a read of a counter while it counts         the value of one core cycle, every
                                            field from that cycle
a write to CONTROL or HYST while bits flow  applies from the next output bit not
                                            yet sent
a write to THRESHOLD during a window        applies from the next window
a write to HYST before a window chooses     applies to the first window that
its reference                               chooses after it; a write in the
                                            cycle of the choice applies to it
                                            or to the next, either order
output-path and correlator reads of one     the output path first; the
buffer in one cycle                         correlator waits, with no effect
                                            outside
a slip and a change of reference in one     the slip applies at the window's
window                                      effect index; the new reference
                                            serves the next window
two sources stopping together               each leaves within its own leave
                                            window; their order is free
a source stopping during its own search     the search is abandoned; the source
                                            starts afresh when it restarts
a reference stopping during a window        the window finishes on data already
                                            written; the next window chooses a
                                            new reference
a write and a read of one register in       the read returns the written value:
successive frames                           the write takes effect within three
                                            core cycles of word 1, and the read's
                                            snapshot is taken after word 0 of the
                                            next frame, at least three ring
                                            cycles (120 ns) later
two writes to one register in successive    both take effect in order, so the
frames                                      second stays
a read of a counter in the frame after a    the counts since the clear
write to CLEAR
a write to a read-only register or an       ignored; the core sees no write
unlisted address
==========================================  ====================================

Resets
------

Every reset asserts asynchronously and releases on two edges of its domain's
clock.

==============  ==========================  ==================================
reset           clears                      minimum length
==============  ==========================  ==================================
rst_n low       every domain                4 core cycles (35 ns)
src_lockN low   source N's domain, and its  2 cycles of src_clkN, and never
                state in the core           under 104 ns (12 core cycles)
==============  ==========================  ==================================

``rst_n`` alone restarts the whole block: the output stops, every register
returns to its reset value and every source starts afresh. A source domain is
reset alone by its lock. Its buffer is flushed (the core marks it empty) and
its write count restarts at zero; its offset history and quality history
survive, and the other three sources keep combining bit for bit. The first
accepted bit after the release is index 0.

The ring domain has no reset of its own. After ``rst_n`` rises its
synchronizer releases on the first two ring edges, which are the leading idle
cycles of the next access. A word presented on those two edges is ignored,
and a word on the third edge is taken as the first word of a frame.

The core leaves reset two core edges after ``rst_n`` rises; the first source
that dates a restart after that becomes the reference.

Test
----

With ``test_mode`` high every reset comes from ``test_rst_n``. Every clock
gate is open while ``scan_en`` is high, and follows its enable otherwise, so
that a capture observes the gates' enables (from release 1.4; before it
``test_mode`` opened the gates too). In mode ``shift`` every clock runs at
25 MHz with ``scan_en`` high. Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``:

========  ==============
chains    clock
========  ==============
0 to 7    core_clk
8 to 11   src_clk0 to 3
12        ring_clk
========  ==============

Until the chains are stitched, ``scan_out`` is held low.
