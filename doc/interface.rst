dsc_link interface
==================

Ports
-----

Every input is driven by BUFx2_ASAP7_75t_R and every output carries 5 fF.
Port budgets are given against the mean clock arrival at the port registers,
except the lane outputs, which are timed against their forwarded clock at the
pins.

=====================  =====  ====  ===========  ==========================================
port                   dir    bits  clock        function
=====================  =====  ====  ===========  ==========================================
core_clk               in     1                  core clock, 1.0 GHz, west edge
core_rst_n             in     1     async        core reset, active low, west edge
fetch_clk              in     1                  AXI clock, 800 MHz, west edge
fetch_rst_n            in     1     async        fetch reset, active low, west edge
s_axis_tdata           in     128   fetch_clk    block bits, input budget 0 to 0.55 ns
s_axis_tvalid          in     1     fetch_clk    beat valid
s_axis_tlast           in     1     fetch_clk    last beat of a block
s_axis_tuser           in     1     fetch_clk    first block of a frame (first beat)
s_axis_tready          out    1     fetch_clk    beat accepted when high with tvalid, output budget 0 to 0.50 ns
ring_clk               in     1                  ring clock, 100 MHz, north edge
ring_rst_n             in     1     async        ring reset, active low, north edge
ring_in_data           in     8     ring_clk     ring byte in, budget 0 to 4.0 ns
ring_in_valid          in     1     ring_clk     ring byte valid
ring_out_data          out    8     ring_clk     ring byte out, one cycle after it came in
ring_out_valid         out    1     ring_clk     ring byte valid
lane_clk               in     1                  lane clock, 312.5 MHz, south edge
lane_rst_n             in     1     async        lane reset, active low, south edge
tx_d0 to tx_d3         out    8     tx_lclk<n>   lane n data, within 50 ps of tx_lclk[n] rising
tx_v                   out    4     tx_lclk<n>   word valid, one bit a lane, all equal
tx_lclk                out    4     lane_clk     forwarded lane clocks, 5 fF each
tx_rdy                 in     4     lane_clk     PHY ready, budget 0 to 1.5 ns
scan_clk               in     1                  scan shift clock, 100 MHz, west edge
scan_mode              in     1     static       selects scan_clk in every domain
scan_en                in     1     scan_clk     shift enable
scan_in                in     8     scan_clk     chain inputs
scan_out               out    8     scan_clk     chain outputs
=====================  =====  ====  ===========  ==========================================

Registers
---------

Registers are 8 bits wide and reached over the ring. Reads of writable
registers return the staging value. Out-of-range values are clipped when they
are committed. Each HI and LO pair is clipped as one 16-bit value, so bits set
above the field count.

=======  ===========  ====  =========  ==========================================
address  name         type  reset      meaning
=======  ===========  ====  =========  ==========================================
0x00     ID           RO    0xD5       block identity
0x01     STATUS       RO    0x00       bit 0 APPLIED, bits 3:1 DROPPED (frames
                                       dropped as incomplete, mod 8), bits 7:4
                                       frames started mod 16. Both counts are
                                       reset by a ring reset only. Releases 1.0
                                       and 1.1 read 0 in bits 3:1.
0x02     WIDTH        RW    7          W / 192, 1 to 7
0x03     HEIGHT_LO    RW    0xD8       H / 2, bits 7:0 (1496 at reset)
0x04     HEIGHT_HI    RW    0x05       H / 2, bits 10:8, 1 to 1496
0x05     BPP          RW    8          B, 6 to 12
0x08     THR0_LO      RW               threshold T0 bits 7:0
0x09     THR0_HI      RW               threshold T0 bits 12:8
...      ...                           T1 to T5 at 0x0A to 0x13
0x14     THR6_LO      RW               threshold T6 bits 7:0
0x15     THR6_HI      RW               threshold T6 bits 12:8
0x1F     COMMIT       WO               any write commits the staging set
=======  ===========  ====  =========  ==========================================

Threshold Tk resets to 384(k + 1). STATUS reads 0x00 after a ring reset.
COMMIT and the other addresses read 0 and ignore writes. A staging register
reads back the value written, even when it is out of range.

A frame start that drops an incomplete frame (the specification, section
Frames) steps DROPPED and the frames-started count in the same ring_clk cycle,
so a STATUS read returns both counts from before the step or both from after
it. DROPPED never steps without the frames-started count. A drop is counted at
most once, and never without a drop. The resets act on the counts as follows:

- A ring reset clears both counts. A frame start whose snapshot copy overlaps
  the ring reset is counted in both counts after the reset ends, or in
  neither.
- A core reset keeps both counts. A core reset between a drop and the count
  of its frame start may lose that drop, so DROPPED then reads its old value
  or one more, never any other value.
- A fetch reset keeps both counts. A fetch reset in mid-frame leaves the
  frame incomplete, so the next frame start counts a drop.
- A lane reset keeps both counts.
