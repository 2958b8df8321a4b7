=========================
Gauja-PFE Design Review
=========================

The plan was reviewed against the requirements before design work began,
and a second review of the plan followed. Each finding was shown by a
concrete failing case. The tables give the case, its severity, the fix now
in the design, and the test or run that covers it. Bench runs are named by
their plusargs (``test=random,seed=1``), model runs by their file in
``model/``, and layout runs by their record in ``runs/``.

1 First review
==============

The first review produced the ten findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ID 5 sends P (miss) then Q (hit on valid lines of the same set). S misses on that set, takes Q's way as victim, and its returns overwrite Q's data before the copy.
     - high
     - A count of pending copies per line. A line is reused only when it is free, or valid with a count of zero and not yet used by a demand read. A demand read with no line waits in lookup, and a speculative one is dropped.
     - ``pfe_lookup.m`` (ownership); ``test=random`` runs (P, Q, S on one set)
   * - R2
     - Back-to-back 128 B requests write A's first pointer and B's ID into the one split-tracker write port in the same cycle.
     - medium
     - One masked row write per lookup cycle. The ID and length go with the first half's pointer. The scheduler reads a row only after the request's last lookup.
     - assertion in ``pfe_split_tracker``; back-to-back 128 B and 512 B in ``test=random`` runs
   * - R3
     - No return credits exist after reset, so no beat is ever sent. One landing register with one credit gives half rate.
     - high
     - RET_CREDITS (8) credit pulses after reset, then one per beat. The landing register writes the buffer every cycle.
     - ``test=workload`` (rsp_beats_per_kcycle); ``test=reset`` (credit pulses)
   * - R4
     - The kit's register-file models have the wrong ports or OR their writes, so nine macros do not elaborate and MBIST fails the tag macros.
     - medium
     - Project two-port models with the Liberty pins, write mask 1 = write, and old data on a read during a write of the same row.
     - every bench run; MBIST on the final netlist (first full pass)
   * - R5
     - rst_n alone with reads outstanding leaves stale tags and credits at the east port.
     - high
     - ``e_active``, low during reset. The flit layer discards old returns and clears both credit pools. A stray or repeated beat is dropped, counted and credited.
     - ``test=reset``; ``test=returns`` (stray tag, repeated half)
   * - R6
     - trst_n held with tck stopped leaves the TAP registers at random power-up values, which can start MBIST.
     - high
     - The instruction and the MBIST controls are gated by a TAP controller flop with an asynchronous reset. The minimum trst_n length is stated.
     - ``test=tap_reset``; four-state reset simulation (first full pass)
   * - R7
     - MBIST started during traffic, ended, or reset mid-test corrupts functional state.
     - high
     - A one-shot acknowledged start, accepted only when idle. The ports stay closed during the test, and buffer state is cleared before they reopen. A clk reset aborts the test and cannot restart it.
     - ``test=mbist``; ``test=mbist_traffic``; ``test=tap_reset``
   * - R8
     - Macro internal power is counted on top of the locked 2.0 mW per macro.
     - high
     - The flow writes run-time Liberty copies of the macros without internal power.
     - power check of runs ``full-1`` and ``full-2`` (passed, with the sign-off configuration reading the copies)
   * - R9
     - One source point per bump overstates the drop.
     - medium
     - Each bump is given as several points across its pad.
     - ir check of runs ``full-1`` (24 points on each net; VSS 2.58% against 2.4%) and ``full-2`` (after the straps were widened; VSS 1.83%, VDD 1.75%, passed)
   * - R10
     - An outline set from the unscanned netlist overshoots 53% utilization.
     - low
     - The outline is fixed at RTL freeze from the first full pass's routed area.
     - utilization check of run ``full-1`` (51.8% routed); the outline fixed at RTL freeze from its routed area gave 52.94% in run ``full-2`` (passed)

2 Second review
===============

The second review worked six more cases through the plan, and each held for it. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A line read once stays valid after its copy. A host that polls a flag keeps reading the old value.
     - high
     - A line used by a demand read is invalidated when its last pending copy ends. A FLUSH register invalidates every line and stops later reads from merging onto older reads in flight.
     - ``test=config`` (remote data changed between two reads, and after a prefetch with FLUSH)
   * - S2
     - A return of a read issued before a reset arrives after e_active rises and is taken as data for a new read with the same tag.
     - high
     - The flit layer grants no request credit after e_active rises until every read issued before the reset has returned and been discarded.
     - ``pfe_messages.m``; ``test=reset`` (the flit-layer model keeps the rule); ``test=reset`` with ``+flit_rule_off``, made in CI by ``make bench-rule-off``, fails on old data as it must
   * - S3
     - 128 B reads at a 2 KB stride all need the same two sets, so a two-way landing store stalls lookup for a round trip.
     - high
     - Data lines are allocated freely. The tag entry holds the 6-bit line number, and a tag can be replaced while its old line is still held.
     - ``test=workload`` (strided phase); ``pfe_lookup.m``
   * - S4
     - Offset VDD and VSS arrays at 50 um each give twice the bumps that a 50 um pitch allows, so the drop is understated.
     - high
     - One 50 um bump array with VDD and VSS alternating in a checkerboard, given to sign-off as its power sources.
     - ir check of run ``full-2`` (VSS 1.83% against 2.4%, passed; 2.58% in run ``full-1`` before the straps were widened)
   * - S5
     - MBIST started while staging holds responses that the host has not taken overwrites them, and the host waits forever.
     - high
     - The idle condition also requires the staging buffer, copy path and response output to be empty and no read to be waiting or in lookup.
     - ``test=mbist`` (a test requested while the host holds responses in staging)
   * - S6
     - The Test-Logic-Reset gate opens on the tck edge that clears the start register, whose clock passes the clock mux, so a pulse can reach the clk synchronizer.
     - medium
     - The gate is one TAP controller flop, cleared by trst_n and in Test-Logic-Reset, that sets a full tck cycle after the state leaves Test-Logic-Reset.
     - ``test=tap_reset``
