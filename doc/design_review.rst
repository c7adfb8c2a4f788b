Gadolinite-FDE design review
============================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it, and only faults shown with a failing case are
listed. R1 to R11 come from the first review. S1 to S4 come from a second
review, and their fixes are part of the architecture as it now stands in the
plan and the specification. F1 to F4 come from working the FREEZE register of
Release 1.2 through the specification while its model and cases were written
by engineers who had no part in the RTL change. K1 to K5 come from a review of
the request for a designed clock structure, before it was filed, and K6 to
K13 from a reviewer who had no part in the designed tree and worked concrete
cases through it on the routed layout of run C5. Bench runs are named by their
``+test`` argument, layout runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - D = 3 and p = 3, pass in blocks 14 and 15 on error block 10. Block 15
       needs X_7 at age 8, but slot 7 is being rewritten with X_15, and slices
       2 and 3 are updated with conj(X_15).
     - high
     - D counts from the output block to the first block of the pass (2 to
       4), and the feed reads ages 2 to 8. It reads the slot being overwritten
       in phase A, before phase B writes X_m into it.
     - ``adapt_d4``
   * - R2
     - With D = 1 the tail of an error block (bins 200 to 255) is still being
       written while its pass reads bins 0 to 55 of the same half.
     - medium
     - D is at least 2. A pass starts only on a ready half, and an error
       block is written only into an empty half.
     - ``error_phase``
   * - R3
     - D = 1 and p = 0. Increments 0 and 1 had a top station and 2 and 3 had
       none, so the feed read moved by three cycles between the two blocks of
       the pass and met the filter's read of X_m-3.
     - medium
     - Each increment bus passes one top station. With D of 2 or more all
       feed reads fall in phase A, and the slot table gives each access a
       cycle of its own.
     - assertion in every bench run that no delay-line macro sees two
       accesses in a cycle
   * - R4
     - The latency table left out the coefficient wrapper's address register.
       The slice has its read data one edge later than listed, and the count
       was one stage short.
     - medium
     - The control word with the bin index runs one cycle ahead of the phase
       A data, and the phase A sum is folded into the last tree stage of
       phase B. The latency is 20 cycles for each bin against a limit of 22.
     - latency of each bin in all runs, figures ``latency_cycles`` and
       ``latency_min_cycles``
   * - R5
     - Random start, D = 1, no error words. The pass on partition 0 reads
       random error data and writes increments into slices 0 and 1, so
       gate-level runs from different starts disagree.
     - high
     - Both error halves are empty after reset, a pass starts only on a
       ready half, and a block with no pass sends no increments.
     - ``reset_mid``, ``malformed``, gate-level runs from random starts
   * - R6
     - ``func`` holds ``scan_en`` at 0 and ``shift`` at 1, so the enable tree
       is never timed and the check for unconstrained endpoints fails.
     - high
     - ``shift`` leaves ``scan_en`` free and times it as an input on the 10 ns
       clock.
     - sign-off timing in ``func`` and ``shift``, scan shift simulation
       through every chain
   * - R7
     - A pass takes each coefficient macro's spare cycle for a whole block.
       A configuration write to the macro being updated then waits up to 512
       cycles, and readback responses can outrun the free output slots.
     - medium
     - Each coefficient access is tied to its input cycle. A configuration
       access takes the filter-read slot of its word, which no bin uses,
       and its response takes that word's output slot. An update that meets
       it is dropped.
     - ``config_pass``
   * - R8
     - An output register behind a gate enabled by a running pass starts with
       ``inc_valid`` at 1. The gate closes at the first reset edge and the
       stale increment stays through reset.
     - medium
     - The clock-gate wrapper opens its gate while reset is asserted. The
       minimum reset length of 8 cycles covers the reset pipeline and the
       gate's latch.
     - ``reset_mid``, gate-level runs from random starts and from all ones
   * - R9
     - ``LANES`` cannot be a parameter of a hardened partition. The top's
       broadcast and pacing depend on it, a hardened block takes no override,
       and 5 to 7 lanes have no phase mapping.
     - medium
     - ``LANES`` is a package constant read by every level. The RTL is built
       for 8 only, which keeps one block every 512 cycles.
     - first synthesis cell report
   * - R10
     - The gradient's west edge (54 um) cannot hold about 470 pins on M6,
       which gives about 348 slots at two tracks a pin after the straps.
     - medium
     - With its macros upright the gradient is about 92 um tall. Its 443 west
       pins are split between M6 (increments 0 and 1, feed, 47% full) and M4
       (error, 11% full).
     - floorplan check of pin sides and layers
   * - R11
     - The locked cell counts are twice the estimates, and a slice of 40,000
       cells passes the lock while exceeding its estimate by two thirds.
     - medium
     - None. Synthesis settings alone move the count by half, so the lock is
       a ceiling, and each level's count is reported against its estimate.
     - first synthesis cell report
   * - S1
     - D = 3, an error block in every input block, passes at blocks n and
       n + 2. Error block n - 1 has filled one half and waits for the pass at
       block n + 2, while the other half serves the pass of block n. Error
       block n arrives from cycle 100 of block n + 1 to cycle 100 of block
       n + 2 and goes to the half that no pass is reading, so it overwrites
       n - 1 and the pass at block n + 2 reads a mix of both blocks.
     - high
     - Halves are tagged with their block number, and an error block is
       written only if its pass start block is free. With continuous errors
       every other block is used.
     - ``continuous_errors``
   * - S2
     - No interface carried the partition being updated. After a pass skipped
       for lack of a ready half, a slice counting passes on its own moves to
       the next partition while the gradient stays, and the slice applies
       increments to the wrong coefficients.
     - high
     - One scheduler in the top owns the rotation and sends the partition in
       the control word of each bin. The gradient needs no partition number.
     - ``partition_rotation``
   * - S3
     - The error-buffer macros were turned by 90 degrees along the gradient's
       south edge. A FinFET SRAM may be placed only in R0, R180, MX or MY, so
       the floorplan cannot be built.
     - high
     - The macros stand upright and the south band grows to about 95 um
       before the outline is frozen. The die grows to about 554 by 222 um at
       the estimates.
     - floorplan check that all macros are in R0, R180, MX or MY
   * - S4
     - Updates were written in the macro's spare phase. After an odd gap
       between bins (bins at t and t + 3) the phases shift by one cycle, and a
       pending write lands on a filter read of the same macro.
     - high
     - Each coefficient access is tied to its input cycle by a fixed offset.
       An update write meets a filter read only when the next bin came seven
       cycles later. It then moves one cycle later, which is free.
     - ``odd_gaps``
   * - F1
     - A DELAY write of 9. The new rule that a write stores the value's low
       bits gives 1, clamped to 2, while the clamp on the value gives 4.
     - low
     - DELAY compares the whole 32-bit value, as the RTL does, so 9 stores 4.
     - ``freeze_boundary`` (reads 4)
   * - F2
     - D = 2, FREEZE set. A new error block starts in the cycle of the bin 0
       that empties a ready half due at that block. Taken after the bin 0, the
       block finds the half free and is buffered; taken before, the half still
       covers its block and the new one is discarded.
     - medium
     - The first word's steps see the halves as they were before the bin 0,
       frozen or not, as the RTL decides.
     - ``freeze_boundary`` (ERRDROP reads 3)
   * - F3
     - A read of FREEZE in the cycle after its write. The specification said
       when a bin 0 sees a write but not when a read does.
     - low
     - A read whose header arrives after the write's cycle returns the
       written value.
     - ``freeze_boundary`` reads FREEZE after each write, but no case reads a
       register within 20 cycles of its change
   * - F4
     - An error block whose last word arrives with the bin 0 of the block that
       its pass is due at.
     - low
     - No change. The rules already give the outcome: the half becomes ready,
       since the last word is taken before that bin 0, but serves no pass,
       since a last word serves only a bin 0 after it. It covers its two
       blocks until the next bin 0 empties it, as the RTL does. The model
       does not take such a stimulus. Release 1.6 states the outcome in the
       interface, section Error blocks.
     - none; listed in *Gadolinite-FDE verification*
   * - K1
     - In a slice, ``spec_data_q`` behind its clock gate and ``spec_valid_q``
       ungated both start chains. A gate buffer, the gate and a leaf level put
       the gated registers about two stages (70 to 80 ps at SS) after the
       ungated ones, while the slice has +1.1 ps of setup.
     - high
     - The ungated registers get two branch levels that stand for the gate
       buffer and the gate, and every level is sized to one target at SS and
       FF together, with each gate's stage delay stated in the plan.
     - ``make clock-report`` at SS and FF, sign-off timing at every level
       (runs C4 to C11)
   * - K2
     - The clock report passed any insertion while ``signoff/pending`` listed
       ``clock_insertion``, so a worse tree at 480 ps would pass.
     - high
     - The row states its figure as "at most N ps", and the report fails above
       it. Skew and slew fail whatever the row says.
     - ``make clock-report`` failed with a row of 450.0 ps on Release 1.2's
       466.3 ps (run C0)
   * - K3
     - A scan hop from slice 2 to slice 3 with about 250 ps of uncommon clock
       on each side loses 25 ps to 5% OCV on each, leaving 15 ps of the 40 ps
       skew budget.
     - medium
     - The 40 ps is shared as the report measures it, without derates. The
       OCV stays in the timing checks and the port budgets.
     - plan, section Clocking; ``make clock-report``
   * - K4
     - Every balance was stated at SS only. The insertion falls by about 40%
       from SS to FF, so a top station balanced at SS sits about 30 ps off a
       slice register at FF, with flat hold at +6.2 ps.
     - medium
     - The skew, the groups' alignment and the port registers' offsets are
       held at SS and FF, and the balance sizes for both corners at once.
     - ``make clock-report`` at FF, flat hold, ``make boundary-timing``
   * - K5
     - The latest register of Release 1.2 (466.3 ps) is a top register after
       twelve stages, so a split of 150 ps of trunk and 200 ps of partition
       still lets the top's own registers land late.
     - medium
     - The 350 ps is split three ways, and the top's registers must land no
       later than the latest partition register. The top's branch is the
       partitions' branch, and the groups are aligned by their means.
     - baseline table of run C0, run C11
   * - K6
     - The top's ``out_data`` registers move by -10.6 ps against the top's
       mean from SS to FF (run C5), over the 10 ps that the plan states,
       because their branch is of weak cells, which scale less than the mean.
     - medium
     - Keeping BUFx2 out of the sizes (run C8) did not help. With the top's
       leaves held within 50 um, as the partitions' are, the worst port
       register moves by 8.4 ps (run C14).
     - ``make clock-report``, which failed on run C11 (-10.2 ps)
   * - K7
     - The ``clock_insertion`` row stated no "at most N ps" figure, so the
       report failed on the project's own pending file.
     - medium
     - The row states its figure.
     - ``make clock-report``
   * - K8
     - The plan says eight cells from the port, but with the pads only about
       a quarter of the registers are (8 to 11 cells).
     - medium
     - The plan counts eight cells with the pads aside, and states 8 to 11.
     - the structure table of ``make clock-report``
   * - K9
     - The plan's budget did not follow from ``scripts/clock_budget.py``,
       which gives 510 ps in all, against about 400 ps measured.
     - medium
     - The plan quotes the script and the measured figures side by side and
       says why they differ.
     - ``scripts/clock_budget.py``, run C11
   * - K10
     - The plan gave each gate's stage as 25 to 35 ps at SS. Measured over 177
       gates it is 16 to 48 ps at SS and 9 to 29 ps at FF.
     - low
     - The plan quotes the measured range.
     - ``make clock-report``
   * - K11
     - The top's pad threshold of 15 ps also served as the groups' alignment
       threshold, which breaks the 10 ps share of the skew budget.
     - low
     - The groups have a threshold of their own, 10 ps, at every level.
     - run C11
   * - K12
     - The balance resized the trunk and the nodes, while the partitions'
       constraints named a BUFx24 as the driver of ``clk``. A BUFx12 moves a
       slice's mean arrival by 7 ps, so the constraints named a cell that the
       layout did not have.
     - low
     - The trunk and the partitions' nodes keep their cells. The partitions'
       constraints keep the specification's BUFx4 on every input, ``clk``
       included, since sign-off holds them to it (trial run R7 failed its
       constraint check with a BUFx12 on ``clk``). The top's timing reads the
       real node through the partitions' views, which carry no driver.
     - partition sign-off, ``make boundary-timing``
   * - K13
     - 55 tree pins exceed the balance's 50 ps slew aim at SS, up to 115 ps at
       a node's input.
     - low
     - The plan states the aim as one for each level's loads where the
       candidates allow, and the limits that hold: 60 ps at typical at
       register and gate clock pins, Liberty's 320 ps elsewhere.
     - ``make clock-report``

D1 to D5 come from the review that the Release 1.4 request had before it was
filed, and their fixes are part of the change as it stands in the plan, the
specification and the patch. D6 to D13 come from a reviewer who had no part
in the spare plan or the ERRDROP change and worked concrete cases through the
specification, the patched copy, the spare scripts and the ECO scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The router reroutes nets that the change never touched. FREEZE's
       incremental route rerouted 110 nets against 96 unrouted, a clock net
       and a scan output among them (run E1), and 516 against a goal of 90 in
       run R7. A signal layer held in the ``[frozen]`` layers would fail.
     - high
     - The plan names the held layers and the method that holds them. The
       changed nets are routed against all other nets held as fixed wiring,
       M8, M9 and their vias are held at least, and ``nets_rerouted`` is
       predicted with the tie nets.
     - frozen check of ``gadolinite_errdrop`` and its ``nets_rerouted`` goal
   * - D2
     - A read of ERRDROP against a discard was unspecified, and the model
       leaves reads within 20 cycles of a change open, so the requested read
       case could not be generated.
     - medium
     - A read rule for ERRDROP by the cycle of the header against the first
       word or the write. The model's open window is narrowed for ERRDROP
       alone.
     - the patched copy's cases, with reads in the same and the next cycle as
       a discard and a write (``errdrop_reads``, ``errdrop_clear``)
   * - D3
     - Twice a change counted in synthesized cells is too few spares. FREEZE
       is 19 synthesized cells (AND3, AND4, AND5, AO21 and AO22 among them)
       but about 33 cells of the spare mix and a flop.
     - medium
     - The change is counted in cells of the spare mix, by type, and twice
       that for each type lies within reach.
     - the plan's spare count table, the ECO's map onto spares
   * - D4
     - Spare flops created after scan stitching, or with CLK or SI tied, are
       on no chain or unclocked, and the scan chain, floorplan and unclocked
       register checks fail.
     - medium
     - Spare flops are created before stitching, with CLK on ``clk`` and SE on
       ``scan_en``. They are chained and carry no dont_touch.
     - scan shift simulation through every chain, floorplan check, sign-off
       timing
   * - D5
     - MUX2 is not an ASAP7 cell, so a spare script that asks for it stops.
     - low
     - AOI22 with an inverter stands in for it.
     - the spare script's run
   * - D6
     - Release 1.3's layouts can no longer be rebuilt. The change puts the
       spare clusters into the placement hooks of all three levels, so make
       now lays out a slice with 4 clusters, a gradient with 6 and a base top
       with 58 (986 cells). The FREEZE top that ERRDROP starts from is then a
       new layout, and against Release 1.3's masks ERRDROP changes every base
       layer of every level, while an ECO must leave the frozen design's RTL
       and scripts as they are.
     - high
     - Release 1.4 is a new base of every level, since spares must stand on
       the base layers before a metal-only change can use them. Every level is
       laid out again with its spares and signed off, FREEZE is applied again
       by its unchanged script, and the metal-only figures are measured
       against Release 1.4's own FREEZE top, which make rebuilds from this
       release's scripts.
     - the Release 1.4 record, runs S2 and M1
   * - D7
     - The spare grid takes int(width / 30) columns and int(height / 30)
       rows, so its step exceeds 30 um, and it drops every point within 3 um
       of a macro instead of moving it. In the slice (core 128.7 by 118.0 um)
       the step is 32.2 by 39.3 um, and only the four points of the lowest
       row, at y = 19.7 um, stay clear of the macros, which gives the plan's
       4 clusters. A chain register in the side strip beside the macros, at
       x = 5 um and y = 110 um, is then 101 um from the nearest cluster
       against a reach of 30 um. At the top no grid column falls in the
       9.8 um west strip, whose stations are over 100 um from a cluster.
     - medium
     - The grid takes as many columns and rows as keep its step within a
       25 um pitch, a blocked point moves to the nearest free point within a
       pitch unless a cluster stands within half a pitch of it, and the
       script reports the farthest register from a cluster and stops above
       the 30 um reach. The check was seen to stop the slice at 30.7 um and
       the top at 34.0 um before the pitch and the moving were settled.
     - the reach report at every level's placement (run S2)
   * - D8
     - The held-layer method can still change a held mask. A touched net with
       wires above M4 gets no layer range, so the scratch route lays it anew
       on M2 to M7 from a fresh global route, and all of its wires are then
       copied back. Nothing keeps its M5 to M7 pieces where they were or stops
       its new branch from leaving an M5 trunk through a new V4, and the
       plan's own trial saw the router move M4 to M7 wires of nets in its
       windows. The eight next-value nets and the tie nets lose every wire,
       whatever its layer. The first check that sees such a change is the
       sign-off's frozen check after the full rebuild.
     - medium
     - Every touched net is routed on M2 to M4 and the reset copy is chosen
       among those whose wires stay at or below M4. A tapped net that already
       runs on M5 or M6 can still gain its branch through new vias there, as
       run M1 saw on S4, so the plan and the sign-off configuration hold the
       masks from V6 up, not from V4. The stage compares each touched net's
       shapes on the held masks with the FREEZE top and stops on a difference
       before it writes the database. It was seen to stop on a planted loss
       of wires and on two real routes.
     - that comparison in the ECO stage (run M1), frozen check of
       ``gadolinite_errdrop``
   * - D9
     - Reset ends with ``in_ready`` 1 from cycle r + 272, an error block starts
       at r + 272 and the first bin 0 comes at r + 300. The specification
       numbers an error block by the latest bin 0 before its first word,
       which does not exist, and says neither that the block is ignored nor
       that it is discarded and counted. The RTL ignores it and leaves ERRDROP
       at 0, since its first word needs a bin 0 since reset, and the model
       refuses the stimulus, so no case plays an error block in the first
       cycle after reset.
     - low
     - The specification states that an error block whose first word comes
       before or with the first bin 0 after reset is ignored with all its
       words, neither buffered nor counted. The model ignores it, and
       ``errdrop_clear`` plays three such blocks after a reset, then reads
       ERRDROP.
     - ``errdrop_clear``, the model's unit tests
   * - D10
     - No case has a configuration word that is not a header but reads as a
       register write to 0x05 (a data word of a coefficient write, the second
       word of a coefficient read), counted over all fifteen cases of the
       patched copy. A clear decoded without the header term passes every
       case. The patched RTL is right: a scratch case with both data words of
       a coefficient write and the second word of a coefficient read set to
       a write of 0x05 while ERRDROP held 5 read 5 after each and passed the
       bench.
     - low
     - ``errdrop_clear`` sends both data words of a coefficient write and the
       second word of a coefficient read as look-alikes of a write to 0x05
       while ERRDROP holds 8, and reads 8 after each. The case fails on an RTL
       that decodes the clear without the header term.
     - ``errdrop_clear``, mutants on the patched copy
   * - D11
     - The plan's cost table for the spares cites run S1, which has no record
       in ``runs/``, and two of its rows are placeholders
       (``SPARE_UTILIZATION_ROW``, ``SPARE_LEAKAGE_ROW``). The trial in which
       the router moved seven untouched nets on M4 to M7 has no record either.
     - low
     - Runs S1, S2 and M1 are recorded with the figures that the plan quotes,
       and the table waits for the release layouts.
     - records of runs S1, S2 and M1, the table of runs
   * - D12
     - The top keeps twice the larger change of each kind within reach only
       before ERRDROP. ERRDROP takes 24 of the 64 NOR2 of the 16 dense
       clusters, which leaves 40 in the top under sign-off, against 48 for
       twice the larger change.
     - low
     - The rule is stated for the base top, before any change takes its
       spares, and the plan gives the margin that ERRDROP leaves in the dense
       clusters. The clusters of the 25 um grid around them add to it.
     - the ECO report's spares used against the plan's count table
   * - D13
     - The verification document still says that ``freeze_hold`` shows
       ERRDROP wrapping and lists no run of the ERRDROP top. In the Release
       1.4 copy ``freeze_hold`` expects 255 where it expected 47 (cycles 4810
       and 5322), ``malformed`` expects 0 where it expected 1 after its write
       to 0x05 (cycles 2011 and 4086), and the three new cases are described
       nowhere.
     - low
     - The verification document has a Release 1.4 section with the new
       cases and the two changed expectations, and the ``freeze_hold`` row no
       longer speaks of wrapping.
     - the verification document

Hold at the register-to-register hops between partitions, which have no logic
between them, was noted without a finding. Hold buffers go in the top's strips
and channels.

W1 to W5 come from the review that the Release 1.5 request had before it was
filed, and each row says whether its fix landed. W6 to W10 come from a
reviewer who had no part in the power changes and worked concrete cases
through the RTL, the flow and ECO scripts and the run records of the release.
Where a row's fix followed the review, the last columns say so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - A flat 10% goal rests on idle logic that the RTL already gates. The
       workload runs four active partitions with a pass in 10 of its 12
       blocks, and the lanes' gates are open in 94.6% of its cycles.
     - high
     - Landed. Release 1.4's power is broken down by group, unit, cell and
       gate on the workload and partition_rotation runs, each measure has a
       predicted saving, and each level's goal is Release 1.4's figure less
       that prediction (32.89 mW slice, 14.41 mW gradient, 182.38 mW for the
       tops). The goals are missed, see W6.
     - run A1, plan, section Power, the power goal of each level's sign-off
       configuration
   * - W2
     - A clock gate at every spare cluster adds power and skew.
     - medium
     - Not landed. Runs G1 to G3 built one gate for each group of clusters
       (ENA on ``scan_en``, SE from the reset, since OpenSTA reads a tied ENA
       as a gate shut in every mode) and took 0.29 mW back at the top, but
       each moved the top's placement so that ERRDROP missed setup (G3:
       -44.8 ps at ``errdrop[7]``). The spare flops stay on ``clk``, the
       plan's Spare cells section gives the rules a gated base must keep and
       the enable net, and the Power section counts the saving as not taken.
     - runs G1 to G3
   * - W3
     - Size recovery uses up the slack that metal-only changes need. The
       spare plan allows 33 ps a connection and two a path, and ERRDROP spends
       37.8 ps.
     - medium
     - Landed as filed, but it does not hold. The downsizing stage keeps
       66 ps at SS on every path through a swapped cell, and flops, clock
       gates and clock cells stay LVT. ERRDROP's worst path, recounted with
       the final report's parasitics, spends 111 ps in its two spares on the
       downsized top and 140 ps on Release 1.4's. A path that the stage leaves
       at 70 ps would miss by about 40 ps with a change like ERRDROP. The
       margin must follow from the measured cost (W7).
     - run D1, ERRDROP's check on extracted wires; no check ties the margin
       to the measured cost
   * - W4
     - Input port registers placed before repair miss the bus plan failures
       of runs S2 and S3 (a repair buffer 8 um on M2) and R11 (15.4 um on
       M3).
     - medium
     - Landed, with one change. After each stage that adds or moves cells the
       top finds its bus nets again, gives new ones their layers, moves each
       repeater that stands 6 to 20 um from the end of its hop to that end,
       and stops from detailed placement on (FLW-994, FLW-996). Hold repair
       is not kept off the bus nets. Its buffers stay on them and are moved
       beside the register that they pad (819 in B2).
     - run B2, ``make bus-plan`` on the base, FREEZE and ERRDROP tops; not
       run on Release 1.5's partitions or with sign-off on the tops
   * - W5
     - Gating the registers that the ECOs rewire breaks both changes.
     - medium
     - Landed. The release gates only the SRAM wrappers' macro clock and
       write data, which neither change touches, and the output comparison
       runs every case of the base, FREEZE and ERRDROP tops in CI. Run O1
       predates the write data gate and the three-multiplier products, and
       its note that the RTL was still Release 1.4's is wrong for its commit,
       which already gates the macros. On commit 60f001c the comparison
       passed all 36 cases, which no record shows yet.
     - ``make compare-outputs`` in CI on every landing, run O1 on an earlier
       tree, and the comparison of run I2's commit
   * - W6
     - The power goals are missed at every level, and the pending list does
       not say so. The goals count savings that the release does not take:
       the spare flops' gate (0.03, 0.02 and 0.50 mW), the gradient's delay
       registers (0.24 mW, which the plan's Gradient products section says
       cannot go), and downsizing and bus repeaters at the top (0.40 and
       0.30 mW, never measured). After runs L1 to L4 the slice reads 33.154
       mW against 32.89 and the gradient 14.928 against 14.41. Four such
       slices, the gradient and L2's top own 37.404 mW give about 184.95 mW
       against 182.38. Against the 10% aim, the gradient's logic and clock
       save at most 0.46 of 5.40 mW and the top's at most 0.49 of 11.18 mW.
     - high
     - The goals stay as written before layout. Each miss stands in
       ``signoff/pending`` with its figure and the measures that did not
       ship, and the Power section's Measured table gives every measure's
       prediction and outcome.
     - the power goal of each level's sign-off configuration; runs L1 to L4
       and I2
   * - W7
     - The plan's Spare cells section still derives a 30 um reach from 33 ps
       a connection (1.1 ps a micron) and places the 16 dense clusters at a
       15 um pitch. At 15 um ERRDROP's late-path spares stood 14 to 26 um
       from the counter, and ``errdrop[6]`` and ``errdrop[7]`` missed setup by
       66.5 and 31.6 ps. Reserved first, they stood 14 to 19 um away and still
       missed by 55 ps, so the flow now places the clusters 6 um apart. Run D1
       reads 36.7 and 68.4 ps for single spare NOR2 with their wires. The
       reservation is not described either.
     - medium
     - Fixed in the plan: the Spare cells section gives the measured cost of
       a spare connection on extracted wires, the 6 um dense pitch and why,
       and the Metal-only ECO section the reservation. The 66 ps margin is
       not raised, since a change with so little slack needs spares within a
       few microns, which the dense clusters give.
     - ERRDROP's own check on extracted wires (FLW-0982), run I2
   * - W8
     - The plan's Power section says the downsizing stage covers the top's
       3,940 slew buffers and 7,012 hold buffers on the bus hops (0.30 mW,
       with 0.40 mW more for downsizing at the top). The stage holds every
       cell between a port, a macro pin or a partition pin and the nearest
       register, which includes every bus repeater and hold buffer. Run D1
       found 446 candidates at the top against 13,367 held cells.
     - medium
     - Fixed in the plan: the Power section says that the stage holds the
       bus repeaters, and its Measured table counts their 0.30 mW and the
       top's 0.40 mW of downsizing as not taken. A sizing step of their own,
       timed against the port budgets, is left to a later release.
     - plan, section Power
   * - W9
     - FLW-904 holds the synthesized cells and macros to 55 to 60% of the
       frozen core, while the floorplan check holds the placed design to the
       same range, and placement with repair and spares added 1.8 points to
       the slice in run S2 (56.0 to 57.8%). A slice change to 59% passes the
       floorplan and fails the check after placement at about 60.8%.
       Removing the gradient's 256 delay registers (93 um2 of SDFHx1, 1.2
       points), which the Power section still counts, takes it from 55.3 to
       54.1% and stops the floorplan, although it would place at about 56%.
       The plan's Sizes section does not give the frozen cores.
     - low
     - Fixed: FLW-904 holds the synthesized share to 53 to 58%, two points
       under the placed range, and the Sizes section gives the frozen cores
       and the range.
     - the floorplan stage of every partition, ``make check-floorplan``
   * - W10
     - The Power section predicts 0.26 mW from removing the lanes' second
       sample copy (128 flops). The three-product operands take 8, 9 and 9
       bits a lane, so 208 operand flops replace 256 and only 48 go. This is
       most of the gap between the slice's 1.01 mW predicted and 0.79 mW
       measured in run L3.
     - low
     - The Power section's Measured table gives 48 flops and the measured
       0.105 mW.
     - runs L3 and I2

The new clock gates of the SRAM wrappers were worked through reset, scan
shift, a request in the first cycle after reset, a write followed by a read,
and back-to-back writes, and the three-multiplier products through operands
at both ends of their ranges (a lane's 2,401 corner cases in simulation, with
-512, -512 and -128 giving 131,072 in 19 bits), without a finding. ERRDROP's
reservation takes 16 of the 64 NOR2 of the dense clusters and 24 in all, and
no later gate of the change was seen to run short.

K-W1 to K-W6 come from a reviewer who had no part in the clock tree changes
that followed run I2 (runs K1, I3 and K2). The reviewer read the commits, the
scripts and the records and tried the two make cases on scratch makefiles,
but ran no layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K-W1
     - The top's own group is padded in front of its two side buffers, and
       the east one also drives the gradient's node. The top comes last in
       the group loop and the removal test reads only the top's mean, so a
       top pad would move the gradient about 19 ps later unseen. With I3's
       gradient at 404.4 ps this would reach about 423 ps.
     - medium
     - Not fixed. The top is the latest group in every run since R11 (0.2
       ps ahead in I4) and takes no pad. Padding the top at its own nodes,
       or reading every group again after each pad, is the fix if that
       changes.
     - ``make clock-report`` through the insertion limit only
   * - K-W2
     - One pad is about 19 ps, so the rule leaves a group up to about 14 ps
       ahead of the latest or 5 ps behind it. The plan shares 10 ps between
       the groups, and I4 leaves slices 2 and 3 10.3 and 10.4 ps ahead at
       the tree step. No check reads the groups' means.
     - medium
     - Not fixed. The flat skew at SS is 27.8 ps against 40 ps (run I4). A
       smaller pad cell, or a group share derived from the pad's step, is
       the fix. In R17 the gradient stays 11.1 ps ahead at the tree step,
       because its pad would leave it 7.7 ps behind, and the flat skew at
       SS reads 32.2 ps.
     - ``make clock-report`` through the 40 ps skew only
   * - K-W3
     - A slice's SRAM gates are sized with the leaves but never padded,
       because the pad step takes leaf buffers and pads pin A.
     - low
     - Not fixed. In I4 the SRAMs' clock pins lie -6.2 to +4.4 ps from the
       slice's mean at SS, inside the 10 ps at which a leaf is padded.
     - ``make clock-report`` (port registers and skew)
   * - K-W4
     - The new rule for an ECO variant's constraints has a plain empty
       recipe. The base top's constraints had no rule either, so ``make -j2
       eco-layout`` on a clean build would still stop at the FREEZE step.
     - low
     - The base levels' constraints got a rule too (commit 7e32ea4). On
       the kept build ``make -n eco-layout`` lists no stage with either
       rule.
     - runs R13 and R14 (``make -j2 layout`` from a clean clone)
   * - K-W5
     - K2 kept B partly for ERRDROP's +123.0 ps against A's +16.8 ps, while
       I3, whose top differs from B only in two slice pads, read +16.7 ps.
       The record did not name the reading, and two figures disagreed
       (299.3 and 298.3 ps, and 1.9 for 1.8 ps).
     - low
     - The record names the reading (the ERRDROP step's own check on its
       extracted wires) and the spares that differ, rests the choice on the
       skew first, and gives the two quantities apart.
     - run I4 (sign-off of the ERRDROP top)
   * - K-W6
     - The pending rows, ``runs/runs.rst`` and the records still gave I2's
       clock figures, R13 had no record, and commit 6cb5238's 1.2 ps was in
       no file.
     - low
     - The rows, the table and the Release 1.5 record were brought up to
       date with run I4.
     - this document's commit

N1 to N4 come from a reviewer who had no part in the Release 1.6 change of the
error numbering at D = 4. The reviewer worked the change through the
specification, the RTL and the model, and ran the patched RTL against the
patched model on the cases and on 789 random runs of 22 blocks (DELAY,
FREEZE and ERRDROP writes around bin 0, paced, burst, short and overlapping
error blocks), all of which passed. The reviewer did not look at the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - At D = 4 with one error block every input block, passes start at
       blocks 4, 6, 9, 11, 14 and 16, two in five blocks, so a filter
       partition waits ten blocks for its update. An error block numbered
       b - 1 holds a half from block n + 1 to bin 0 of block n + 6, and
       three passes in a row would need three halves.
     - high
     - Fixed. An error block is numbered b - 2 at D = 4, so a half is held
       four blocks at most and a pass starts every two blocks at every D.
       The loop window at D = 4 moves one block later (1,005 to 1,516
       cycles, paced).
     - ``continuous_errors_d4``, which fails on the RTL before the change
   * - N2
     - An error block whose words trickle in over more than about ten
       blocks, for example 256 words 23 cycles apart at D = 4 with the
       first word one cycle after bin 0 of block 1, completes in block 12.
       Its s is 3, but the RTL compares block numbers modulo 16, reads s as
       later than block 12, makes the half ready and starts a pass at block
       19 on an error block 18 blocks old. The model empties the half, and
       the bench reads 523 mismatches. The fault predates Release 1.6: at
       D = 3, and at D = 4 before the change from a spacing of 25 cycles,
       the same case fails.
     - low
     - Fixed in Release 1.7. Each half has an expired bit, set at the bin 0
       at which its block becomes five blocks old, past s at every D, and
       cleared when the half takes a new block. A half with the bit set
       becomes empty at its last word. The bit goes by age rather than by s,
       because a write of DELAY while the block fills can move s later
       again (row N3).
     - ``error_phase``, whose trickled blocks at D = 2, 3 and 4 fail on the
       RTL before the fix
   * - N3
     - The plan said a half is held at most four blocks at D = 3 and 4. A
       write of DELAY from 3 to 4 after E_4's first word in block 5 moves
       its pass to blocks 8 and 9, so the half is held over blocks 5 to 9.
     - low
     - The plan says so for a constant D, and that a write of DELAY can add
       a block. Ages, tags and the pass rate are not affected.
     - the plan's section Pass scheduling
   * - N4
     - A chip that ran Release 1.5 at D = 4 with a loop of 493 to 1,004
       cycles gets its error blocks numbered one too low in Release 1.6, so
       every pass pairs E_n with the spectra of block n - 1 while PASSES
       and ERRDROP look normal.
     - medium
     - The Release 1.6 notes tell integrators to set D = 3 for a loop of
       493 to 1,004 cycles, and D = 4 now needs 1,005 to 1,516.
     - *Gadolinite-FDE releases*, Release 1.6; integration notes, section
       Latency and throughput
