Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each row gives a failing case that was worked
through the plan, its severity, the fix that the specification now carries,
and the test or run that covers it. Rows 15 to 19 come from a second reading
of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 8 bpp the slices code 16 Gb/s against a 10 Gb/s link, so the rate
       buffers fill about 5 us into a frame. A gate that closes on a full
       buffer also stops the buffer's read port, and the link never drains it.
     - serious
     - The rate buffer, its pointers and read port run on ungated core_clk.
       The gate enable is reset, or work pending and room.
     - workload run (fills both buffers and drains the frame), core reset
       while a slice is idle
   * - 2
     - A chunk that must hold exactly one line fails on a textured line, and
       noisy content at 6 bpp costs more than 18 bits a group at any QP.
     - serious
     - Chunks are fixed byte counts taken in order from the stream. The rate
       model carries across lines, pads only on underflow, and a fallback
       mode never exceeds the group budget.
     - noisy 6 bpp and flat-then-textured runs against the model, whose rate
       model asserts its bounds
   * - 3
     - An early history search on the set before the previous update picks an
       entry at index N-3 to N-1 that the update evicted.
     - serious
     - The early search covers entries 0 to N-4 of the old set only. The three
       new entries are compared in the loop and indices are remapped.
     - history run with three new colours inserted just before a match on an
       old one
   * - 4
     - A core reset after byte 300 of a packet flushes the FIFO, and a receiver
       with no start-of-packet signal misframes every later packet.
     - serious
     - The lane side counts the open packet and closes it with filler bytes and
       an inverted CRC.
     - link model with a core reset, core reset run whose receiver stays framed
   * - 5
     - A frame start between two ring writes of a width change gives a width
       that was never written.
     - serious
     - Ring writes go to staging. COMMIT copies staging into a snapshot, and
       frame start copies the last committed snapshot.
     - commit straddling a frame start
   * - 6
     - In shift mode lane_clk stops at its mux, so the forwarded clocks, lane
       outputs and functional ports have no live clock.
     - serious
     - tx_lclk is generated from the lane mux output in shift. Every port has a
       scan_clk budget or an asynchronous exception with its reason.
     - sign-off timing (constrained, sdc, slack) in shift mode
   * - 7
     - The link strip lay inside both slice regions, and slice 1 also lost the
       keep-out, leaving it packed to 76%.
     - serious
     - Disjoint regions, link strip at x 129 to 141 and y 38 to 142, slice
       boundary at y = 120.
     - floorplan check on the placed run, cell area per region
   * - 8
     - With RVT cells the lane leaves arrive at 305 ps and the tx_lclk pins at
       434 ps, past the 350 ps limit.
     - serious
     - One tap drives four lane leaves, the branch is SLVT, and the lanes sit
       between y = 40 and 118. Sub-budgets 230 ps to the leaves and 330 ps to
       the pins at SS.
     - lane insertion script after the lane tree is built
   * - 9
     - With 96 ps of setup uncertainty on tx_lclk the 50 ps output window is
       empty.
     - serious
     - tx_lclk carries 10 ps for setup and hold, because data and clock leave
       on one edge of one source.
     - sign-off sdc check, per-lane window script at SS and FF
   * - 10
     - A 300 ps tree, an AO22 mux and a slice clock gate add up to 376 ps of
       core_clk insertion.
     - serious
     - Slice gates at leaf level, SLVT clock buffers, 320 ps for mux and tree.
     - skew and insertion script after clock tree synthesis
   * - 11
     - A 25 fF SRAM clock pin on a register leaf gives an 83 ps clock slew and
       shifts its flops by 35 ps.
     - serious
     - Every SRAM has its own delay-matched clock leaf.
     - sign-off clock slew, skew script
   * - 12
     - A 4-byte header leaves every packet 2 bytes into a 32-bit word.
     - minor
     - 6-byte header.
     - bench lane checker, which requires every packet to end on lane 3
   * - 13
     - About 950 SRAM inputs may need five hold buffers each, missing from the
       cell budget.
     - minor
     - The 50,000 cells are placed cells, and HISTORY_ENTRIES is set from the
       growth measured at the first placement.
     - cell count of the first placed run
   * - 14
     - Synthesis merges the four equal tx_v flops into one that drives pins
       60 um apart, and two-corner repair buffers the lane outputs.
     - serious
     - A kept lane module with its own tx_v flop, dont_touch on its cells and
       nets before repair, lane balance judged one corner at a time.
     - per-lane window script at SS and FF, floorplan check of each lane's
       launch flops
   * - 15
     - At 12 bpp with a flat left half and a noisy right half, slice 1 fills
       its rate buffer while the packet due is slice 0's, and slice 0 waits
       for a tile row that slice 1 must finish first.
     - serious
     - The rate model is 128 group budgets, so the streams of the two slices
       differ by at most 576 bytes, and 576 + 1,008 + 16 < 2,048 keeps a whole
       chunk in the slice that is due. A packet starts only with its whole
       chunk present.
     - model bound assertion, 12 bpp run on half-flat, half-noisy content
   * - 16
     - Frames back to back: the snapshot copy at the next frame start changes
       bpp and chunk size while the previous frame's last lines are coded.
     - serious
     - A new frame's first block waits until the previous frame's last packet
       has entered the link FIFO, and only then is the snapshot copied.
     - commit straddling run with frames back to back
   * - 17
     - A lane reset after word 50 of a 170-word packet leaves the receiver
       expecting 120 more words, and it never recovers its framing.
     - serious
     - After a lane reset the lane side sends 254 null words, which a receiver
       skips where a header is due, and the core side resumes at a packet
       boundary. A frame drop closes the open packet with an inverted CRC.
     - link model with a lane reset, lane reset run
   * - 18
     - A commit whose ring_clk edge meets the core_clk edge of the frame-start
       copy loads some bits of one commit and some of the next.
     - serious
     - The copy takes place under a lock: the core requests it, the ring side
       freezes the snapshot and acknowledges through a synchronizer, and a
       commit meanwhile waits for the release.
     - commit straddling run, ring-to-core crossing in the sign-off crossing
       check
   * - 19
     - A 1248-pixel width at 9 bpp gives 624-pixel slices and 702-byte chunks,
       so a 710-byte packet ends 2 bytes into a word, and a two-line frame of
       416 groups a slice (11,232 bits) leaves the bit packer half a 64-bit
       word to flush.
     - minor
     - W is a multiple of 192 from 192 to 1344, written as W/192 in WIDTH and
       clipped to 1 to 7 at commit, so 1248 cannot be set. A chunk is then
       12 × (W/192) × B bytes, a whole number of words, and a frame codes
       64 × (W/192) × (H/2) groups a slice, a whole number of 64-bit words at
       every B.
     - ring run (WIDTH 0 and 9 committed as 1 and 7), geometry check of the
       model, content run on case odd9 (chunks of 27 and 147 words at 9 and
       7 bpp), formal proof that the bit packer never flushes a partial word
       (formal/dsc_bit_packer_flush.sby)

Release 1.1
-----------

The section of the specification on hold-repair cells and clock margin was
read by one more reviewer, who had the requirements and the plan only. Rows
R1 to R5 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Hold at an SRAM input depends on the SRAM clock against the leaves of
       the registers that drive it. An SRAM balanced against its region
       still arrives about 30 ps after the earliest register there, and the
       balance was made at SS while hold is repaired at FF.
     - serious
     - The SRAM leaf hangs from a parent net of the register leaves that
       launch into its inputs, chosen 15 ps early at FF on the placement
       estimate. The ECO stage then sets its size and threshold voltage on
       the extracted wires, so that the clock pin arrives no later than the
       earliest of those registers at FF with OCV, and no earlier at SS than
       the core_clk skew limit allows.
     - SRAM clock check (make sram-clock) on the final layout at SS and FF,
       part of make signoff: 12 of 12 SRAMs in time at FF in run r10
   * - R2
     - Aligning an SRAM clock removes only its lateness. A register that
       launches straight into an SRAM input still needs about 35 ps of delay
       at FF, so 1,000 to 1,300 SRAM hold buffers stay, and nothing named
       removes a quarter of the register hold buffers.
     - serious
     - Each hold repair's margin is set from the measured difference between
       its estimate and the extracted wires (make hold-estimate), the
       library's delay cells HB1xp67 to HB4xp67 serve the hold repairs, and
       the target counts area as well as cells.
     - hold-cell classes (make hold-classes) on the final layout, against
       release 1.0, part of make signoff: 352 cells and 35.93 um2 in run r10
   * - R3
     - The gated line SRAMs take a clock gate as leaf. A gate placed by
       global placement and legalization drifts from the pin as in release
       1.0, and a buffer under the gate would add a stage.
     - serious
     - The grid stage places a copy of the slice gate at the largest size
       the flow may choose (ICGx8DC) in the site beside the clock pin, fixed
       from then on. The clock tree stage only hangs it from the tree, and
       the clock tree and ECO stages size it. A wider leaf grows away from
       its SRAM and moves only row cells that are free to move.
     - SRAM clock check and clock report on the final layout (run r10:
       core_clk skew 56.6 ps and insertion 310.8 ps at SS)
   * - R4
     - Fewer cells raise the SLVT share by about 4% of itself.
     - minor
     - No change: release 1.0 uses 2.9% SLVT against 25%.
     - SLVT share in the floorplan check
   * - R5
     - The first count classed 7,287 hold buffers by the endpoint of the worst
       path through each, while the limit is set against the 6,692 of the
       final layout, and the classes do not add up to it.
     - minor
     - One script tags every hold-repair cell of a final layout by endpoint
       class and gives count and area, run on release 1.0 first.
     - hold-cell class tables of release 1.0 and 1.1 in the run record

Release 1.2
-----------

The section of the specification on the dropped-frame count and its ECO was
read by one more reviewer, who had the requirements, the plan and the design
as released in 1.1. Rows E1 to E5 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - cfg_request falls at the copy, and the ring side counts the frame
       start two to three ring_clk edges after the core state reaches TAKEN,
       so a drop flag held beside the request reads 0 at the count. Held
       longer, a second drop of a short frame, decided while the first
       handshake is still in TAKEN, shares one count with the first.
     - serious
     - The frame control sets drop_pending at the decision. The configuration
       shadow loads it into core_drop as its core state leaves IDLE
       (drop_taken), which clears drop_pending, and holds core_drop until it
       sees the ring state TAKEN. A second drop waits in drop_pending for the
       next copy.
     - bench cases of one drop and of back-to-back drops of short frames,
       each followed by a read of DROPPED, in run reset_alone
       (+test=reset_alone +seed=4): the frame dropped by an early tuser and
       the drop behind a full link, one drop each, and four back-to-back
       drops of short frames on case drops, compared with the model
   * - E2
     - With DROPPED at 3 and the drop bit at 1, a core reset that clears the
       bit inside the setup window of the counting ring_clk edge lets the
       three count flops take a changing input. 011 to 100 changes every bit,
       so any of eight values can settle.
     - serious
     - core_drop reaches ring_clk through a two-flop synchronizer
       (u_drop_sync) and is loaded at least four ring_clk edges before the
       count. Under a core reset the synchronizer resolves to 0 or 1 at the
       count, so DROPPED takes its old value or one more.
     - crossings check of dsc_link with the synchronizer entry
       u_config_shadow.core_drop. Bench runs
       reset_sweep_input (core reset in 16 one-ring_clk-cycle steps over 0
       to 150 ns with a random core_clk phase, 26 steps with the drop
       waiting behind the previous handshake, fetch reset in 16 steps) and
       reset_sweep_link (ring reset in 16 steps from -30 ns, lane reset in
       16 steps). Run reset_alone (+seed=4) pulses each reset alone and all
       together with a drop in flight, and reset_all (+seed=5 and +seed=6)
       all resets at a seeded offset of 0 to 140 ns. Metastability does not
       occur in RTL simulation, so the bench cannot produce the torn count
       itself.
   * - E3
     - The only existing registers whose next state changes are
       ring_out_data[3:1]. Copied whole under new names, their fan-in cones
       bring a second copy of the 18-register read multiplexer into the
       patch, which then reaches the 100-cell target, and removing the old
       gates does not lower the count of added cells.
     - serious
     - Each of ring_out_data[3:1] takes one AND-OR gate that adds its DROPPED
       bit under a STATUS read decode, the least logic that keeps the netlist
       equivalent. New registers take their cones from the resynthesized
       netlist, and the patch's cell count is stated before the ECO runs.
     - the ECO configuration's cells_added goal and its equivalence check
       (trial on release 1.1's database, record r09 ECO: a patch of 36
       cells, one AND4 and three AO21 for the read, equiv passed). Release
       1.2 is now laid out in full, so this holds only for the ECO scripts
       at commit cca02ad.
   * - E4
     - Sign-off's lock requires each configuration to include the locked
       limits file of its own name, and only dsc_link's was locked. Named
       dsc_link instead, the ECO would share run table rows, pending keys
       and views with the frozen configuration, and the views of one would
       fail the other's rebuilt check.
     - serious
     - dsc_link_eco1.limits.toml is locked and includes dsc_link's limits
       unchanged. The configuration dsc_link_eco1 has its own record rows,
       build and views folders (build/eco1, views/eco1) and [[rebuilt]]
       entries.
     - the lock check. Release 1.2 is now laid out in full and make
       signoff runs dsc_link alone, so dsc_link_eco1 applies only to the ECO
       scripts at commit cca02ad.
   * - E5
     - The bench already has twelve runs, the most that sign-off takes, all
       runs together must stay under 40 seconds, and the bench may not reach
       inside the design, so a reset at every core_clk offset of a handshake
       of 10 to 13 ring_clk cycles cannot be a run of its own.
     - serious
     - The reset sweep joins an existing run. It steps each reset one
       ring_clk cycle at a time across the handshake, with a drop in flight
       and a random core_clk phase.
     - the drop reset sweeps inside bench runs reset_sweep_input and
       reset_sweep_link, with the bench still at twelve runs
