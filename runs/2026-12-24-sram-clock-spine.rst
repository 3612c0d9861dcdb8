..
   ===========================================================================
   2026-12-24-sram-clock-spine.rst
   SRAM clock pins on a spine of their own
   ===========================================================================

==================================
Run 2026-12-24-sram-clock-spine
==================================

1. Starting point
=================

In the layout of release 1.1, 621 of the 1,183 hold cells stand in front of
SRAM inputs, and the SRAM clock pins sit on the ``clk`` tree at about
1.68 ns, later than the register mean of 1.61 ns. A lead built by the tree
builder from a latency on those pins removed most of those cells, but the
builder made it by delaying every register, which cost setup slack and
skew, so it was not taken (run 2026-12-23-sram-clock-lead). That record
named a lead built from a branch of its own as untried.

2. Change
=========

The clock tree stage now takes the eight SRAM clock pins off ``clk`` before
the tree is built, so the tree builder balances the registers alone. Once
the tree stands, ``flow/sram_clock.tcl`` builds a spine from the ``clk``
pin: a trunk north at the pin's x, tapped at the height of each channel,
and from each tap a branch across to the two SRAM clock pins that face
that channel. Its buffers stand at equal spacing, and the spine is marked
``dont_touch``, so that the later repairs and the routed tree repair leave
it as built. The layout was rebuilt from the clock tree stage on, at eight
threads.

The SRAM inputs need up to 1.38 ns of hold at the slow corner against about
0.38 ns of clock-to-output, so the pins should lead the registers by up to
1 ns. The first spine, of ``sg13g2_buf_8`` every 200 um, reached the
channel A SRAMs through 10 stages at 1.69 ns, after the registers. The
spine taken uses ``sg13g2_buf_16`` every 400 um, 14 buffers in all and five
stages to channel A. Both were timed at the clock tree stage on estimated
wires, as listed below.

==========================  =================  =================
SRAM clock pins             buf_8, 200 um      buf_16, 400 um
==========================  =================  =================
u_mmem0, u_mmem1 (C)        0.771 ns           0.554 ns
u_smem2, u_smem3 (B)        1.163 ns           0.828 ns
u_svmem0, u_svmem1 (D)      1.177 ns           0.950 ns
u_smem0, u_smem1 (A)        1.686 ns           1.227 ns
Register mean               1.547 ns           1.566 ns
==========================  =================  =================

3. Results
==========

The routed layout after the ECO stage compares with that of release 1.1
as follows, in the flow's timing on its extraction at the slow corner
unless the row says otherwise.

=======================================  ===============  ===============
Figure                                   Release 1.1      Spine
=======================================  ===============  ===============
Setup slack                              +0.336 ns        +0.552 ns
Hold slack, slow / fast corner           +0.299 / +0.091  +0.322 / +0.098
Hold cells                               1,183            436
Hold cells in front of SRAM inputs       621              100
``clk`` register skew                    0.247 ns         0.248 ns
``clk`` register mean                    1.610 ns         1.616 ns
SRAM clock pins                          about 1.68 ns    0.626 to 1.289 ns
Worst read path                          +0.921 ns        +1.120 ns
Worst SRAM input, setup / hold           +2.65 / +0.38    +2.147 / +0.322
Routed cells                             55,718           55,246
Cell area                                943,073 um2      935,623 um2
Global routing, first / after repair     1 / 2 tracks     3 / 2 tracks
=======================================  ===============  ===============

The SRAM clock pins lead the register mean by 0.99 ns in channel C,
0.73 ns in channel B, 0.61 ns at the survivor memories and 0.33 ns in
channel A. The register tree, built without the eight SRAM pins, keeps its
skew and mean. The worst setup path now runs from the sequencer's frame
step to a path metric of the add-compare-select (+0.55 ns).

Timed by SRAM at both corners on the routed extraction, every read and
input path keeps its slack, as listed below.

========  ==========  ===========  ==========  ==========
SRAM      Read, slow  Input setup  Input hold  Input hold
                      slow         slow        fast
========  ==========  ===========  ==========  ==========
u_smem0   +1.170      +5.065       +0.486      +0.166
u_smem1   +1.120      +5.431       +0.486      +0.166
u_smem2   +1.616      +2.147       +0.352      +0.099
u_smem3   +1.613      +2.309       +0.351      +0.098
u_mmem0   +3.201      +4.576       +0.384      +0.142
u_mmem1   +3.193      +4.798       +0.322      +0.107
u_svmem0  +3.091      +5.349       +0.484      +0.150
u_svmem1  +3.090      +4.994       +0.478      +0.138
========  ==========  ===========  ==========  ==========

Sign-off's slack, electrical and clocks checks passed on the spine layout
before the record run, with +0.542 ns of setup and +0.091 ns of hold.

4. Review
=========

The change was reviewed as a change of the clock plan, with concrete
cases at both corners and in every mode. No serious fault was found. The
four minor findings asked for the SRAM pins to be reported apart from the
registers with a window on each lead, for the documents to follow, and
noted that ``aclk`` ended 51 ps before ``clk`` and that channel A, whose
reads are the slowest, got the smallest lead. The clock report then kept
the SRAM pins out of the registers' mean and skew and failed any SRAM pin
that arrived after the register mean or led it by more than 1.2 ns. It was
seen to fail on the layout of release 1.1:

.. code-block:: text

   clocks: 2 faults
     u_smem1.u_macro/A_CLK leads the clk registers by -0.066 ns
     u_smem2.u_macro/A_CLK leads the clk registers by -0.023 ns

5. Sign-off and hand-off
========================

The spine was committed as ``c06f12f``, and its clean rebuild gave
SIGNOFF PASS with all nine project checks (run
2026-12-24-record-sram-spine). The release run of the commit after it,
``131453d``, in a fresh clone beside the locked limits, then gave SIGNOFF
PASS with the release bars (31 checks, 11 of 11 faults caught, 17 of 17
figures within 2% of the record) and passed every project check, but the
read-back of the hand-off views failed at the first mode and corner it
compared.

.. code-block:: text

   mode func, corner slow_1p08V_125C: 480 port checks compared, Liberty slack within +5.0 / -20.0 ps of flat
   69 faults
     dec_carrier[0] hold: Liberty 1.9947 ns, flat 1.9890 ns (+5.7 ps)
     dec_data[0] hold: Liberty 1.9942 ns, flat 1.9885 ns (+5.7 ps)

The timing model was up to 5.7 ps optimistic on output hold and on input
setup, so its clock arrived about 5.7 ps later than in the flat timing.
The spine hung on the ``clk`` pin's own net, 197 um from the pin, and the
model gives that pin 86 fF of capacitance as one lumped load. The chip's
driver then sees the whole load at once, where the flat timing sees the
far branch shielded by its wire.

Two changes to the start of the spine were tried. A buffer beside the pin
kept the pin's net short, and the output arcs came back within 2.4 ps, but
``smp_data[19]`` stood at +5.0 ps on input hold and one net of the tap
file was reported as unannotated at every corner, which was not explained.
Starting from the output of the tree's root instead fed the spine from an
inverter, so the SRAMs were clocked on the falling edge (SRAM arrivals of
5.0 to 5.6 ns, setup -3.1 ns), and that variant was dropped at once.

6. Result
=========

The spine is not taken, and commit ``c06f12f`` is reverted with its
documents, so the layout is again that of release 1.1. In the runs above
the spine removed 747 hold cells and 472 cells in all and gave about
0.1 ns more setup slack, but the hand-off views of its layout missed their
read-back bound, and the remaining time did not allow the change at the
start of the spine to be taken through a clean rebuild, a sign-off and a
read-back of its own. Starting the spine at a buffer beside the pin is the
change to take up again, with the annotation fault explained first.

7. Not checked
==============

The read-back of the release run stopped at its first mode and corner, so
the other four were not compared. The variant with a buffer beside the pin
was read back in all five, on a sign-off run of its slack, electrical and
clocks checks only. The lead window of the clock report was held at the
slow corner only.
