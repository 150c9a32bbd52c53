Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. Each finding below was shown
with a failing case, and the plan was fixed before the RTL was written. A
second review of the plan added S1 to S4. The last column names the
testbench run (``+test=NAME``) or flow run that covers the finding; its
result is in the README's results table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Two 8-bit streams on alternating slots: each slot word makes two
       output words, 126 unpacker cycles per 115.2-cycle transport packet,
       and the lane FIFOs overflow in about 0.6 us. Leftover pixels that wait
       for the stream's next slot miss 13 + delay by up to 100 cycles.
     - One contiguous run of slots per stream. Whole pixels left at a run
       end leave as a short word. Latency is counted per pixel from the read
       of the word that completes it.
     - ``sustain``: four streams at 6 bits per component on runs of 16,
       16, 16 and 15 slots with no word lost; a commit of overlapping runs
       refused. Latency asserted per word in every run.
   * - R2
     - high
     - Back-to-back 16-code-word secondary packets from a lane backlog give
       two code words per cycle into one single-port 64-bit store that AHB
       reads share. Code words are lost.
     - Payload packed into 64-bit entries through a write buffer, write
       credit in the aligner, AHB reads on free cycles with a stated wait
       bound, a packet that does not fit is dropped whole and reported.
     - ``packets``: four streams of back-to-back longest packets on every
       slot; ``store``: a burst with store reads during it and their wait
       bound asserted, a full store; ``payload``: every length on four
       streams, every entry read back.
   * - R3
     - medium
     - A frame with 45 vertical-blanking lines, each starting with BLS and
       VB set, gives 44 false frame ends and a CRC over no pixels.
     - A frame ends at the first BLS with VB set after active pixels; the
       CRC restarts with the next line.
     - ``frames``: several blanking lines per frame, frame-end events and
       CRCs checked against the model.
   * - R4
     - medium
     - A credit that charges each word its format's worst case costs two
       cycles per word at 6 to 10 bits per component, 126 cycles per
       transport packet against 115.2.
     - Credit counted in bits of the owner's format: a copy of the
       unpacker's schedule, six cycles ahead, takes every admitted word as
       128 pixel bits and admits it only if its last pixel leaves within two
       cycles.
     - ``sustain`` at 6, 8 and 10 bits per component.
   * - R5
     - high
     - At the slow corner the lane clock path (port driver, input buffer,
       AO22 scan mux, two buffer levels) takes about 141 ps before wire,
       against the 120 ps insertion target.
     - SLVT input buffer, mux and one branch level; capture flops and FIFO
       write side on separate branches; a small fence per lane.
     - Per-lane capture report after the clock tree and after routing (not
       built yet).
   * - R6
     - medium
     - ``set_max_delay -datapath_only`` does not exist in OpenSTA, so the
       Gray pointer bound would not be applied. Clock groups would remove it.
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
       on the same paths, no clock groups, at most 800 ps.
     - ``signoff run --early`` in CI (sdc, constrained, exceptions).
   * - R7
     - medium
     - The first core outline holds its cells and macros at 48.6%, not 53%.
     - Core resized from the synthesized area.
     - Floorplan check in CI (utilization, outline ratio).
   * - R8
     - high
     - A write in the first cycle after ``hresetn`` is lost behind a release
       synchronizer. A store read waiting on the core when ``rst_n`` falls
       never ends.
     - ``hresetn`` is a synchronous reset with no release stage. The core's
       reset state reaches hclk, and a waiting or new core-side access ends
       with ERROR.
     - ``resets``: each reset alone in mid-traffic, ``rst_n`` during a
       waiting store read, an access in the first cycle after each reset;
       ``slowcore``: ``hresetn`` pulses with the core clock slower than
       ``hclk``.
   * - R9
     - medium
     - In ``shift`` the lane and AHB ports have no delays: about 125
       unconstrained inputs and 34 outputs, each lane pin an unsynchronized
       crossing.
     - Every port but ``cclk`` and ``scan_mode`` is timed against ``cclk``
       at 40% of the shift period.
     - ``signoff run --early`` in both modes in CI.
   * - R10
     - medium
     - With x^4 + x + 1, errors 1 in nibble 2 and a in nibble 7 give
       S0 = a^4 and S1 = 1, a valid position, so nibble 11 is miscorrected
       without a flag. A model that expects a flag on every double error
       fails against any correct decoder.
     - Flag only when one syndrome is zero and the other is not, or the
       unused nibble is set; the model decodes the same way.
     - ``store`` and ``payload``: single errors and a set of double errors,
       including this one, checked against the model.
   * - S1
     - high
     - One stream owns slots 1 to 63 at 8 bits per component, slot 1 carries
       128 pixel bits and the rest is fill. The fifth whole pixel waits for
       the run end, about 110 cycles past 13 + delay. A blanking start in
       slot 2 holds the line's last pixel the same way.
     - Whole pixels leave as a short word at the run end, at a line end and
       whenever they would wait past two cycles.
     - ``fill``: fill after one slot, and blanking in the next slot, with
       the latency assertion.
   * - S2
     - high
     - ``hresetn`` alone after an odd number of commits clears the commit
       toggle; the core takes the change as a commit of the cleared shadow
       registers and video stops. A store read pending at the reset can
       complete the first new read with old data.
     - The AHB reset state is synchronized into cclk; the core cancels the
       pending request and realigns its toggle without acting on it, and the
       AHB side holds new core-side accesses until the core has echoed the
       reset. The active configuration is kept.
     - ``resets``: ``hresetn`` after an odd number of commits and during a
       waiting store read; ``slowcore``: the same at every phase of a slow
       core clock.
   * - S3
     - medium
     - A lane clock stopped during ``rst_n`` keeps its write pointer, since
       the pointer has a synchronous reset; the core leaves reset and reads
       stale words, and later sees a pointer jump that is not a Gray step.
     - Each lane's reset state is synchronized into cclk; while it is set
       the FIFO's read pointer and synchronized write pointer are held at
       zero.
     - ``lanestop``: one lane clock stopped across ``rst_n`` with words in
       its FIFO.
   * - S4
     - medium
     - In ``shift`` the lane capture flops see ``cclk`` late through the
       scan mux while data arrives with a minimum input delay of zero. Hold
       repair delays only the rising-edge flops' data and breaks the 40 ps
       capture spread in ``func``.
     - The lane scan muxes take ``cclk`` from the register tree where the
       lane flops are clocked 60 ps ahead of the core registers in
       ``shift``, so the lane data pins need no hold buffers in either mode.
     - Per-lane capture report (``make lane-report``) on the routed
       database.

Lane capture for release 1.2
----------------------------

S4's fix did not hold in release 1.1: repair still put hold buffers on a
few lane data pins in ``shift``, and lane 3's capture spread reached
52.8 ps. The plan to close it was reviewed in the same way, with the
requirements, the locked limits and the released project, and L1 to L5
were found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - A larger lane clock lead alone to meet ``shift`` hold at the lane
       pins at the fast corner: the lead shrinks to about two thirds there,
       so each ps of fast-corner hold costs about 1.5 ps of slow-corner
       ``shift`` setup of ``scan_en`` into the falling-edge lane flops
       (3.2 ps left), and more lane-to-core hold buffers with 987 of 1,000
       spent.
     - The lead stays at 60 ps. Every lane data path carries the same two
       BUFx2 delay buffers behind its port buffer, which moves the pins'
       ``shift`` hold without changing the spread. The derivation is in the
       specification's clock section.
     - Run record lane-1 (the pins' ``shift`` hold at both corners);
       ``shift`` setup and the lane reports of the release 1.2 sign-off run.
   * - L2
     - high
     - With the lane data nets kept from repair, a ``shift`` hold miss at a
       lane pin cannot be mended after routing, and the 10 ps hold margin
       was derived in ``func`` only, without the lane FIFO write pins
       (up to 13.8 ps lost) or the branches hung like the lane muxes.
     - The ``shift`` loss from estimate to extraction was measured: at most
       4.7 ps at the lane capture flops and 14.3 ps (fast) or 33.1 ps
       (slow) at the FIFO write pins. The FIFO write clocks carry the
       excess as hold uncertainty in the global-route hold passes. The only
       remedy after routing is a delay added to a whole lane alike.
     - Run record lane-1; specification, routing estimates and margins.
   * - L3
     - medium
     - The lane report without a SPEF used the placement estimate on the
       platform RC, while clock nets, left out of the fit, arrive 16 to
       25 ps early against extraction, so a spread that passes before
       routing can fail after.
     - The lane report has a global-route mode on the fitted RC
       (``make lane-reports-grt``), compared flop by flop with the
       extracted block. Only the extracted report decides.
     - Lane reports at global route and on the extracted block of the
       release 1.2 run.
   * - L4
     - medium
     - ``dont_touch`` on the lane data nets before ``buffer_ports`` makes
       it skip them, so 68 pins lose their port buffers, and ``dont_touch``
       on a net does not stop its driver being resized.
     - The marks are set after ``buffer_ports``, on the port buffers, the
       delay buffers and their nets. The lane path check compares each
       cell's name and type, in every repair stage and in the lane report.
     - ``make lane-report-cases``: the lane report fails on a database
       with a buffer added to one lane path and on one with a port buffer
       resized.
   * - L5
     - low
     - Placing the port and clock buffers among the 34 capture flops
       conflicts with each lane's exclusive fence, whose group and CI check
       hold exactly the 34 flops.
     - The fences and their members stay as they are. The port and delay
       buffers belong to no group and are placed beside the fence.
     - CI floorplan check (fence members and area).

Counter clear for release 1.3
-----------------------------

Release 1.3 adds ``COUNTER_CLEAR`` as a functional ECO on the routed block
of release 1.2. The plan was reviewed in the same way, with the
requirements, the locked limits, the released project and the run records
of the routed ECO, and E1 to E5 were found. The last column names the
testbench run, run record or sign-off configuration that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The routed ECO has not converged on this block. In eco-2 the first
       pass over 294 touched nets stayed at 18 markers from the fifth to the
       sixteenth iteration, 16 of them on new cells' pins under held
       wiring, and the second pass was stopped at 43. Fresh guides for the
       touched nets alone stopped the router on the untouched AHB net
       ``hsize[2]`` (eco-1), and the new decode sits on the AHB inputs.
     - The untouched nets keep their wires but are not held, so the router
       may move a neighbour, which ``nets_rerouted`` counts. A scripted
       second pass with an iteration limit frees the nets that the first
       pass's markers name. The fallback destroys every wire, keeps the
       guides and routes the block again, and the repair of E3 follows it.
       Pins that the router finds no access point for stop it (DRT-1231),
       so their nets are freed before the first pass.
     - Run record eco-3, with the router's markers by iteration of each
       pass. The frozen check's figures against their goals in
       ``signoff/galatea_msr_eco.toml``.
   * - E2
     - medium
     - With the functional clocks a clear written just before ``hresetn``
       is always carried out, while the interface of release 1.2 stated
       that ``hresetn`` cancels a waiting core-side access without effect.
       At other clock ratios the outcome is a race at the core's
       synchronizer.
     - The interface states what the block does. A write that the core
       reaches first is carried out and loses only its response. The
       correction covers ``STORE_RELEASE`` and ``COMMIT`` as well.
     - ``fill``: ``hresetn`` during a clear's wait, with the counters read
       after it.
   * - E3
     - medium
     - The decode loads existing flop outputs (``access_data[2:0]``), so
       those nets are rerouted whole, and each of them is also its flop's
       scan link. Hold is +4.0 ps at the fast corner in both modes
       (signoff-5), and the flow loads only LVT and SLVT, so an LVT cell
       on such a net has no slower flavour to swap to.
     - Hold buffers and resizing are allowed on every net the ECO
       reroutes, the buffers counted in ``cells_added`` and the resized
       cells in ``cells_resized``. Both modes are timed at both corners
       after extraction.
     - The ECO's sign-off timing in ``func`` and ``shift`` at both
       corners; the before-and-after table of run record eco-3.
   * - E4
     - low
     - ``EVENT_DROPS`` counts a refusal two edges after it is registered.
       A clear worded as removing everything counted before the write
       leaves drops refused just before it in the counter.
     - The rule is stated by the edge at which each counter counts, with
       each counter's lag from the registered error (Galatea-MSR
       interface, Counter clear).
     - The model and the bench's clear cases, against the stated rule.
   * - E5
     - low
     - No committed run overflows the event queue, so a clear of bit 2 is
       never seen to work and mutants on its term survive.
     - One existing run gains a stretch that overflows the queue, with
       ``EVENT_DROPS`` read before and after a clear.
     - ``frames``: a stretch with four streams of two-word frames, refused
       packet starts and refused commits overflows the queue, and
       ``EVENT_DROPS`` reads 7 before a clear and 0 after it. An RTL copy
       with the drops clear tied off fails the run.

The 1.25 GHz grade for release 1.4
----------------------------------

Release 1.4 builds release 1.3's function at ``cclk`` 800 ps on release
1.2's footprint. The plan was reviewed with the requirements, the grade's
locked limits and release 1.2's floorplan and hold figures, and G1 to G5
were found. The last column names what covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The floorplan script sizes the die from the synthesized area and
       rounds the height up to the 2.16 um grid. Release 1.2's die leaves
       little spare core, so a larger 800 ps netlist steps the die to
       267.84 x 133.92 um, over the die area limit, and moves every pin.
     - The grade takes release 1.2's die and core as given, and the macro
       places, pins, grid and fences follow from them. The cell budget at
       that core is stated and checked after synthesis (specification,
       Release 1.4).
     - The floorplan stage's budget check (run records g1250-1 and
       g1250-2), and the grade's ``frozen`` check on ports, pins, pin
       order and outline against release 1.2's floorplan database, which
       passed in g1250-2's recorded sign-off.
   * - G2
     - high
     - Two counter-clear cases put the clear on an exact edge (the
       symbol-error clear in ``formats``, the alignment-loss clear in
       ``lanes``). Their leads were found by simulation at 888.8 ps, so at
       800 ps the counts read back differ and the runs fail.
     - The grade's cases are generated at 800 ps with both leads found
       again by simulation, and every run and the merges run pass before
       implementation is judged.
     - The grade's bench runs (20 of 20 bench items and the merges run in
       g1250-2's recorded sign-off), and the CI check that the grade's
       cases are the generator's and differ from release 1.3's only in
       the ``cclk`` step and those leads. The symbol-error clear cannot
       sit on the counting edge at 800 ps, since ``hclk`` is exactly five
       ``cclk`` periods, so that run no longer tests the same-edge rule.
       Two mutants that release 1.3's cases caught (14 and 97) survived
       the 800 ps cases; the grade's stress cases ``turns`` and ``credit``
       catch them as extra runs of its configuration (run tests-4), the
       second with the core slowed to 888.8 ps on purpose.
   * - G3
     - medium
     - The Gray read pointers are launched by ``cclk`` and bounded at
       800 ps with clock latency ignored. At 800 ps the bound equals the
       launch period and the launch skew is not counted, so two pointer
       changes can be in flight.
     - The read-pointer bits are bounded at the period less the skew
       target and the setup uncertainty, 695 ps (specification,
       Release 1.4, Crossings at 800 ps).
     - ``make check-sdc-1250`` in CI, with a self-test on damaged copies,
       and the crossing and slack checks of g1250-2's recorded sign-off.
   * - G4
     - medium
     - SLVT and useful skew speed short paths at the fast corner, and the
       scan links share the tree. Release 1.2 used 870 of fewer than 1,000
       hold buffers, and the plan let the bound go if a run could not keep
       it.
     - Fewer than 1,000 hold buffers stays a target of the grade with no
       exception, reported at each stage, and useful skew is allowed only
       where fast-corner hold in both modes covers it.
     - The stage reports of run records g1250-1 and g1250-2 (629, 683,
       811 and 813 hold buffers at the clock tree, shift, hold and final
       stages of g1250-2). No useful skew was used.
   * - G5
     - low
     - The common sign-off file gives the scan ports 355.5 ps in ``func``
       (40% of 888.8 ps), while the SDC sets 40% of the period, 320 ps at
       800 ps, so the SDC check fails on those ports.
     - The grade's configuration states the scan ports' ``func`` budgets
       as 320 ps, 40% of the period.
     - The ``sdc`` check of g1250-2's recorded sign-off (27 of 27).
