..
   ===========================================================================
   interface.rst
   Damietta-EQ ports, registers and ordering rules
   ===========================================================================

=====================================
Damietta-EQ interface specification
=====================================

1. Ports
========

Every input lands in a register and every output comes from one. No path
runs from an input port to an output port.

1.1 Sample input
----------------

The sample input is on the west edge and is clocked by ``clk``. A transfer
takes place on a rising edge of ``clk`` where ``smp_valid`` and
``smp_ready`` are both 1. ``smp_valid`` may fall before a transfer, and only
transfers are taken. Its ports are listed below.

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
smp_valid          in   1      Sample word valid
smp_ready          out  1      Block accepts a sample word
smp_data           in   64     Antenna 0 I (15:0), Q (31:16), antenna 1 I
                               (47:32), Q (63:48), before derotation
smp_carrier        in   2      Carrier number, 0 to 3
smp_symbol         in   8      Burst symbol index, 0 to 147
=================  ===  =====  ===============================================

1.2 Decision output
-------------------

The decision output is on the east edge and is clocked by ``clk``. Once
``dec_valid`` is 1, it and the data stay unchanged until the word is taken
with ``dec_ready``. Its ports are listed below.

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
dec_valid          out  1      Decision word valid
dec_ready          in   1      Receiver takes the word
dec_data           out  32     Packed decision bits
dec_carrier        out  2      Carrier of the burst
dec_half           out  1      0 for half A (symbols 0 to 60), 1 for half B
                               (symbols 87 to 147)
dec_word           out  2      Word index within the half, 0 or 1
=================  ===  =====  ===============================================

1.3 Control
-----------

The control port is an AXI4-Lite slave with a 12-bit address and 32-bit
data, on the south edge and clocked by ``aclk``. Responses are always OKAY
(0). Its ports are listed below.

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
s_axi_awvalid      in   1      Write address valid
s_axi_awready      out  1      Write address ready
s_axi_awaddr       in   12     Write byte address
s_axi_wvalid       in   1      Write data valid
s_axi_wready       out  1      Write data ready
s_axi_wdata        in   32     Write data
s_axi_wstrb        in   4      Byte strobes
s_axi_bvalid       out  1      Write response valid
s_axi_bready       in   1      Write response ready
s_axi_bresp        out  2      Write response, always 0
s_axi_arvalid      in   1      Read address valid
s_axi_arready      out  1      Read address ready
s_axi_araddr       in   12     Read byte address
s_axi_rvalid       out  1      Read data valid
s_axi_rready       in   1      Read data ready
s_axi_rdata        out  32     Read data
s_axi_rresp        out  2      Read response, always 0
irq                out  1      Interrupt, active high, level
=================  ===  =====  ===============================================

1.4 Clocks, resets and scan
---------------------------

The clock, reset and scan ports listed below are on the south edge.

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
clk                in   1      Core clock, 117.5 MHz
aclk               in   1      Control clock, 58.75 MHz, divided from the
                               source of ``clk``
rst_n              in   1      Core reset, active low
aresetn            in   1      Control reset, active low
scan_en            in   1      Scan shift enable
test_mode          in   1      Test mode, 1 in scan modes
scan_in            in   16     Scan chain inputs
scan_out           out  16     Scan chain outputs
=================  ===  =====  ===============================================

In functional mode each ``scan_out`` bit shows the last register of its
chain and carries no function. It can hold one value through a whole run
when that register does, for example a bit of a training code.

2. Registers
============

The registers are 32 bits wide at word addresses, and address bits 1:0 are
ignored. Reads of an unlisted address return 0 and writes to it are ignored.
Bits outside a register's fields read 0. Writes honour ``s_axi_wstrb`` byte
by byte. Carrier ``c`` (0 to 3) has its own pair of registers at
``0x010 + 0x10 c``. The register map is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 14 50

   * - Address
     - Name
     - Type
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 0xDA3E0101
     - Block identifier. Bits 7:0 give the revision, 0x01 from ECO 1 on
       and 0x00 in release 1.5
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - Bit 0 IRQ_EN, interrupt enable of BURST_DONE. Bits 11:8
       CARRIER_IRQ_EN, interrupt enable of CARRIER_DONE, one bit a carrier
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - STATUS shows the state of the core. ``rst_n`` clears it, count
       included, and ``aresetn`` leaves it as it is. Bits 3:0 burst queued,
       where bit c is 1 while a complete burst of carrier c waits for
       equalization, from its last sample until its first frame's load.
       Bit 4 equalizer busy, 1 while the equalizer runs a burst's frames,
       from the load to the end of the last frame, and not during traceback
       or a wait for a survivor memory. Bits 15:8 bursts completed, modulo
       256. A burst is counted at the latest from the third rising edge of
       ``aclk`` after its last word's transfer
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0x00000000
     - Bit 0 BURST_DONE, set when the last word of any burst is taken.
       Bits 11:8 CARRIER_DONE, bit 8 + c set when the last word of a burst
       of carrier c is taken
   * - 0x010 + 0x10 c
     - LAMBDA_c
     - RW
     - 0x0000F800
     - Bits 15:0 forgetting factor times 65,536
   * - 0x014 + 0x10 c
     - TSC_c
     - RW
     - 0x00000000
     - Bits 25:0 training code, bit t for burst symbol 61 + t

``irq`` is 1 while any bit of ``IRQ_STATUS`` and its enable in ``CTRL`` are
both 1, that is ``IRQ_STATUS[0]`` with ``CTRL[0]`` or ``IRQ_STATUS[8 + c]``
with ``CTRL[8 + c]``. It changes on the ``aclk`` edge on which those
register bits change. Software written for revision 0x00 sets and clears bit 0
alone and sees the interrupt as before, since bits 11:8 of ``CTRL`` reset to
0.

The last word of a burst is the transfer with ``dec_half`` 1 and
``dec_word`` 1. ``BURST_DONE`` and the carrier's ``CARRIER_DONE`` bit are
set together, and are both 1 at the latest from the third rising edge of
``aclk`` after the ``clk`` edge of that transfer. Bits 11:8 of
``IRQ_STATUS`` are cleared by a write with ``s_axi_wstrb[1]`` at 1 and a 1 in
the bit, and bit 0 by a write with ``s_axi_wstrb[0]`` at 1 and a 1 in the
bit. Other bits of such a write leave their bits as they are.

A value written to ``LAMBDA_c`` below 0xE000 (0.875) is stored as 0xE000, so
the register always holds a legal forgetting factor, and reads return the
stored value. With partial strobes the bytes are merged into the stored
value first and the clamp then applies. The lowest value, 0xE000, is the setting for the highest train
speed.

3. Ordering and conflicts
=========================

3.1 Sample memory
-----------------

A sample memory is read by the correlator and by the equalizer and written
by the sample writer. Reads win, and a sample write that meets a read is
held one cycle with ``smp_ready`` low. Samples for a burst slot that is
still being equalized are held with ``smp_ready`` low until the slot frees.
No sample is lost, and the decisions are those of the samples as sent.

3.2 Matrix memory
-----------------

The correlator writes initial matrices and taps and the RLS engine reads
and writes matrices. The RLS engine wins, and the correlator waits. The two
never use one context at one time, since the correlator prepares the slot
that is not being equalized.

3.3 Register access
-------------------

A read accepted in the same ``aclk`` cycle as a write, or later, returns the
value after that write. Writes take effect in the order in which they are
accepted, that is, once both their address and data are taken.
A write to ``LAMBDA_c`` or ``TSC_c`` during a burst, or during the next
burst's training, applies to the bursts whose training starts after the
write's response. A burst takes a snapshot of its carrier's registers when
its training starts and keeps it to its end.

3.4 Decision back-pressure
--------------------------

While ``dec_ready`` is low, traceback stops once the output holds the four
words of one burst, and the equalizer goes on until both survivor memories
are full. The equalizer then waits before its next burst, the burst queue
fills and the sample input is held with ``smp_ready`` low. No decision word
is lost or repeated.

3.5 Completion bits
-------------------

Each bit of ``IRQ_STATUS`` has its own set and clear. Where a completion
sets a bit in the ``aclk`` cycle in which a write clears the same bit, the
bit is 1 after that cycle, so no completion is lost. A write that clears
one bit while another bit is set leaves the second bit at 1. Bursts of two
carriers that end in one ``aclk`` cycle set both carriers' bits in that
cycle, and ``BURST_DONE``. At the decision port the last words of two
bursts lie at least four ``clk`` cycles, two ``aclk`` cycles, apart, since
a burst has four words.

A completion sets both of its bits or neither. It sets none when its last
word is taken while the control domain is in reset, and both when its last
word is taken before either reset pin falls.
``aresetn`` clears ``IRQ_STATUS`` and ``CTRL``, and ``irq`` is 0 from the
first cycle of the reset. A reset of the core alone leaves ``IRQ_STATUS``
and ``CTRL`` as they are.

3.6 Resets
----------

During ``rst_n`` no sample is accepted and no decision word is offered.
During ``aresetn`` no AXI4-Lite transfer is accepted. In the first cycle
after a reset ends, the ports behind it accept transfers.
