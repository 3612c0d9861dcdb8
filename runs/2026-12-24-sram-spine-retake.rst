..
   ===========================================================================
   2026-12-24-sram-spine-retake.rst
   SRAM clock spine from a buffer beside the clk pin
   ===========================================================================

=================================
Run 2026-12-24-sram-spine-retake
=================================

1. Starting point
=================

The SRAM clock spine of run 2026-12-24-sram-clock-spine removed 747 hold
cells and passed sign-off, but the timing models of its layout were up to
5.7 ps more optimistic than the flat timing at the ports, against the
read-back's bound of 5 ps. The spine hung on the ``clk`` pin's own net,
197 um from the pin, and a timing model gives the pin that load as one
lumped capacitance. The spine was reverted, and a start at a buffer beside
the pin was named as the change to take up again.

2. Change
=========

The spine of commit ``c06f12f`` returns with its first buffer 10 um north of
the ``clk`` pin, so the pin's net reaches only the root of the register
tree and that buffer. The layout was rebuilt from the floorplan on, at
eight threads, from commit ``8f27a72`` with the change.

The ECO stage measures ``aclk`` against ``clk`` after the routed tree
repair and adds delay cells at the ``aclk`` pin while ``clk`` is more than
50 ps later. The repair leaves its own extraction in the timer, without the
corners' capacitance spread. On the spine layout the lag read 0.032 ns
there and 0.069 ns on the corners' copies, so no cell was added and the
trees ended 69 ps apart. The stage now extracts the corners again before it
measures, and one ``sg13g2_buf_2`` at the ``aclk`` pin took the lag to
-0.045 ns.

With the spine, the routed tree repair finds no round that it keeps. It
counts the SRAM clock pins, which lead on purpose, in the skew of ``clk``
(890.8 ps), so no round can lower that skew. Its first round gave 903.0 ps
and was undone. The log lines are kept with the tool layer (``tools/logs``,
under this run's name).

As a trial after the release, the SRAM clock pins were taken off their
spine for the length of the repair, so that it judged the registers alone.
It measured 160.3 ps and undid its round at 162.8 ps, so the repair has
nothing to gain on this tree either, and the trial was not kept.

3. Results
==========

The routed layout compares with that of release 1.1 as follows, in the
flow's timing on its extraction at the slow corner unless the row says
otherwise. The second column is the first build, before the ECO stage
measured the trees again, and the third the layout of the commit.

===================================  ===============  ===============  ===============
Figure                               Release 1.1      Spine, first     Spine, ECO
                                                      build            re-measure
===================================  ===============  ===============  ===============
Setup slack                          +0.336 ns        +0.232 ns        +0.232 ns
Hold slack, slow / fast corner       +0.299 / +0.091  +0.264 / +0.083  +0.309 / +0.097
Hold cells                           1,183                             444
Hold cells in front of SRAM inputs   621                               100
``clk`` register skew                0.247 ns         0.182 ns         0.182 ns
``clk`` register mean                1.610 ns         1.523 ns         1.523 ns
``clk`` mean less ``aclk`` mean      0.024 ns         0.069 ns         -0.045 ns
SRAM clock pins                      about 1.68 ns    0.626 to 1.289   0.626 to 1.289
Routed cells                         55,718           55,036           55,055
Global routing, first / after        1 / 2 tracks     1 / 1            1 / 1
repair
===================================  ===============  ===============  ===============

The register skew is lower than with the SRAM pins on the tree, where they
were among its latest sinks. The worst setup path now runs from the
correlator's ``carrier_q`` through two weak repair buffers on long wires to
a sample register of the correlator (+0.23 ns). It met by more in release
1.1, and the ECO stage repairs only what fails, so it stays.

Timed by SRAM at both corners on sign-off's extraction of the layout of
the commit, every read and input path keeps its slack, as listed below.

========  ==========  ===========  ==========  ==========
SRAM      Read, slow  Input setup  Input hold  Input hold
                      slow         slow        fast
========  ==========  ===========  ==========  ==========
u_smem0   +1.119      +5.061       +0.592      +0.156
u_smem1   +1.100      +5.415       +0.595      +0.156
u_smem2   +1.508      +3.436       +0.417      +0.125
u_smem3   +1.516      +3.794       +0.407      +0.124
u_mmem0   +3.072      +4.777       +0.395      +0.125
u_mmem1   +3.082      +4.946       +0.491      +0.146
u_svmem0  +3.012      +5.382       +0.444      +0.121
u_svmem1  +3.008      +5.212       +0.443      +0.120
========  ==========  ===========  ==========  ==========

Sign-off's slack, electrical and clocks checks passed on the first build
(setup +0.234 ns, hold +0.077 ns at the fast corner, ``clk`` skew
0.178 ns). Its hand-off views were then written and read back at every
mode and corner, each with 0 faults, no unannotated net, and the Liberty
slack within +2.8 and -7.1 ps of the flat timing.

.. code-block:: text

   Liberty slack less flat slack (ps), func, slow
   input   hold        -3.0  dec_ready             +2.6  smp_data[19]
   input   setup       -3.5  smp_data[19]          +2.7  scan_in[3]
   output  hold        -1.3  scan_out[15]          +2.8  scan_out[9]
   output  setup       -7.1  scan_out[0]           -0.4  scan_out[15]

The net of the tap file that the last session's variant left unannotated,
``u_taps._0035_``, is routed in this layout with its seven pins and is
annotated at every corner. That variant's database was not kept, so the
fault was not explained.

4. Sign-off
===========

Commit ``3e13ac4`` was then cloned afresh beside the locked limits, with
``build`` a link to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` rebuilt synthesis and the layout to GDS,
ran the whole sign-off and every project check, and wrote the figures into
``runs/signoff.csv`` (run 2026-12-24-record-spine-retake, 27 minutes). The
routed DEF has the checksum of the layout above.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 227 s
   PASS  drc          3 of 3 items passed, 1404 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS damietta_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All nine project checks passed on the same layout, the size check at
53,084 placed and 55,055 routed cells (-0.6% and -3.0% from the plan) and
capture mode at +24.640 ns of setup and +0.095 ns of hold. Sign-off's
figures are listed below.

=====================================  ====================  ====================
Figure                                 Release 1.1           Spine retake
=====================================  ====================  ====================
Setup slack, slow corner               +0.425 ns             +0.234 ns
Hold slack, fast and slow corners      +0.090, +0.262 ns     +0.095, +0.310 ns
``clk`` skew                           0.211 ns              0.178 ns
``clk`` and ``aclk`` mean arrival      24 ps apart           1.449 and 1.485 ns
Port register skew                     0.104 ns              0.076 ns
Static IR drop, VDD and VSS            0.078%, 0.083%        0.065%, 0.061%
Power at the workload                  41.6 mW               41.5 mW
Cell area                              943,073 um2           932,299 um2
Wire length                            4.110 m               3.974 m
=====================================  ====================  ====================

5. Not checked
==============

The earlier variant's unannotated net could not be examined, as its build
was gone. The spine's leads were held at the slow corner only, by the
clock report.
