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
cases at both corners and in every mode. No serious fault was found, and
four minor findings became cases 16 to 19 of the design review. The clock
report now keeps the SRAM pins out of the registers' mean and skew and
fails any SRAM pin that arrives after the register mean or leads it by
more than 1.2 ns. It was seen to fail on the layout of release 1.1:

.. code-block:: text

   clocks: 2 faults
     u_smem1.u_macro/A_CLK leads the clk registers by -0.066 ns
     u_smem2.u_macro/A_CLK leads the clk registers by -0.023 ns

5. Result
=========

The spine is taken. It removes 747 hold cells and 472 cells in all, gives
0.22 ns more setup slack in the flow's timing and 0.2 ns more to the
slowest reads, and leaves the register tree as it was. Global routing ends
two tracks over after the repair on global routes, as before, and three
after its first pass, against one.

6. Not checked
==============

The lead window of the clock report is held at the slow corner, where the
report reads the late arrivals. The fast-corner leads were read from the
timing reports only. A faster trunk, with wider wires or another spacing,
was not tried.
