=========
Run table
=========

Each row is one run of the flow that decided something. WNS and TNS are setup
at SS and hold is at FF, with the timing of the stage reached (at global
placement: estimated wires and ideal clocks). Area is the standard-cell area
without fill. A dash means that the stage gives no such figure, or, in the
commit column, that the run used uncommitted scripts that its record
describes.

.. csv-table:: Table 1. Runs
   :header: "Run", "Commit", "Stage", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area (um2)", "Record"

   "tile, TAPS 9", "ae331f3", "synthesis", "-", "-", "-", "-", "-", "2,474", "taps_trial.rst"
   "tile, TAPS 12", "ae331f3", "synthesis", "-", "-", "-", "-", "-", "3,236", "taps_trial.rst"
   "tile, TAPS 15", "ae331f3", "synthesis", "-", "-", "-", "-", "-", "4,080", "taps_trial.rst"
   "tile, TAPS 12, 72.1 x 96.1 um", "ae331f3", "global placement", "+109.8", "0", "-0.4", "-", "-", "3,322", "tile_place.rst"
   "tile, TAPS 9, 64.4 x 84.2 um", "88aff27", "global placement", "+128.5", "0", "-0.5", "-", "-", "2,543", "tile_place.rst"
   "tile, TAPS 9, 64.4 x 82.6 um", "88aff27", "global placement", "+134.7", "0", "-0.4", "-", "-", "2,543", "tile_place.rst"
   "tile, tree, RVT clock gate", "-", "global route", "+4.7", "0", "+8.8", "0", "-", "2,666", "tile_cts.rst"
   "tile, tree, LVT clock gate", "ef10116", "global route", "+29.8", "0", "+10.0", "0", "-", "2,668", "tile_cts.rst"
   "tile, routed", "ef10116", "sign-off (OPEN)", "+24.3", "0", "+7.6", "0", "0", "2,641", "tile_route.rst"
   "tile, routed, all cases", "2dda937", "sign-off (PASS)", "+24.3", "0", "+7.6", "0", "0", "2,641", "tile_route.rst"
   "top, routed tile views, chains 16 to 23", "61238e6", "global placement", "-506.5", "-3,316.2", "-", "-", "-", "2,931", "top_route.rst"
   "top, SRAMs 3 levels up", "61238e6", "clock tree", "-494.8", "-20,274.2", "-", "-", "-", "-", "top_route.rst"
   "top, own SRAM buffers, hold cap 20%", "61238e6", "clock tree", "-77.0", "-155.4", "-95.8", "-", "-", "-", "top_route.rst"
   "top, hold cap 40%, margin 5 ps", "61238e6", "global route (stopped)", "-197.0", "-579.2", "-133.5", "0", "-", "-", "top_route.rst"
   "top, chains by leaf, gate delays (run 5)", "-", "clock tree", "+10.1", "0", "-80.0", "-", "-", "-", "top_route.rst"
   "top, run 5", "-", "global route (stopped)", "-39.1", "-127.1", "-100.8", "0", "-", "-", "top_route.rst"
   "top, gates against ungated registers (run 6)", "-", "clock tree", "+10.1", "0", "-71.2", "-", "-", "-", "top_route.rst"
   "tile, clean checkout", "0f07a12", "sign-off (PASS)", "+24.3", "0", "+7.6", "0", "0", "2,641", "make_signoff.rst"
   "top, clean checkout, BUFx12/BUFx16f tree", "0f07a12", "clock tree", "+10.2", "0", "+5.0", "-", "-", "-", "make_signoff.rst"
   "top, clean checkout", "0f07a12", "global route", "-93.9", "-510.2", "+5.0", "0", "-", "-", "make_signoff.rst"
   "top, clean checkout", "0f07a12", "sign-off (FAIL)", "-127.6", "-1,743.4", "-20.5", "0", "3 shorts", "-", "make_signoff.rst"
   "tile, SYNTH_ARGS -noabc", "-", "global placement", "+83.6", "0", "-0.3", "-", "-", "2,569", "synth_abc.rst"
   "tile, SYNTH_ARGS empty", "-", "global placement", "+102.3", "0", "-0.3", "-", "-", "2,592", "synth_abc.rst"
   "tile, centred straps", "-", "sign-off (OPEN)", "+31.1", "0", "+5.9", "0", "0", "2,671", "power_grid.rst"
   "tile, 20 ps input budget", "b55d5fa", "sign-off (FAIL)", "+32.2", "0", "-20.4", "0", "0", "2,629", "top_grt.rst"
   "top, trunk tree (run 1)", "-", "clock tree", "-2.8", "-", "+5.0", "-", "-", "-", "top_grt.rst"
   "top, run 1", "-", "global route", "-189.7", "-2,210.2", "+5.0", "0", "-", "-", "top_grt.rst"
   "top, trunk tree, 20 ps tile budget (run 2)", "-", "clock tree", "+7.8", "0", "+5.0", "-", "-", "-", "top_grt.rst"
   "top, run 2", "-", "global route (hold repair not ended)", "-59.1", "-96.8", "-", "0", "-", "-", "top_grt.rst"
   "tile, margin 15 ps, shift budget 20 ps", "0523b05", "sign-off (PASS)", "+39.7", "0", "+10.3", "0", "0", "2,651", "top_closure.rst"
   "tile, leakage recovery ECO", "feec972", "sign-off (PASS)", "+20.0", "0", "+11.8", "0", "0", "2,651", "eco_tile.rst"
   "top, quarter of M6 free (run 3)", "186a540", "global route (failed)", "-", "-", "-", "281", "-", "-", "top_closure.rst"
   "top, tenth of M6 free (run 3)", "5b9364c", "clock tree", "+5.0", "0", "+5.0", "-", "-", "-", "top_closure.rst"
   "top, run 3", "5b9364c", "global route", "-16.1", "-", "+5.0", "0", "-", "-", "top_closure.rst"
   "top, run 3", "5b9364c", "sign-off, partial (FAIL)", "-12.6", "-27.5", "-21.1", "0", "0", "3,678", "top_closure.rst"
   "top, run 3, timing ECO", "0523b05", "ECO detailed route (stopped, DRT-1231)", "+11.4 (est.)", "-", "+5.1 (est.)", "-", "802 (round 2)", "-", "top_closure.rst"
   "top, resistance-aware layers (run 4)", "-", "global route (stopped, GRT-0183)", "-", "-", "-", "0", "-", "-", "top_run4.rst"
   "top, M2/M3 kept off the channels (run 4)", "-", "global route (stopped)", "-", "-", "-", "139", "-", "-", "top_run4.rst"
   "top, R1 beside its pins (run 4)", "cdd009d", "clock tree", "-7.1", "-", "+5.0", "-", "-", "-", "top_run4.rst"
   "top, run 4", "cdd009d", "global route", "+10.2", "0", "+5.7", "0", "-", "-", "top_run4.rst"
   "top, run 4", "cdd009d", "final (flow parasitics)", "-12.0", "-", "+1.1", "0", "0", "-", "top_run4.rst"
   "top, run 4, timing ECO", "cbf069e", "ECO detailed route", "+17.3", "0", "+5.5", "-", "0", "-", "top_run4.rst"
   "tile, recovery ECO trial, port paths kept", "5cddb5b", "sign-off (PASS)", "+20.0", "0", "+10.3", "0", "0", "2,651", "leakage_recovery.rst"
   "top, run 4, recovery ECO trial", "5cddb5b", "sign-off (FAIL: macros, record)", "+10.0", "0", "+9.7", "0", "0", "4,115", "leakage_recovery.rst"
   "tile, second clean checkout", "61cc1c9", "sign-off (PASS)", "+39.7", "0", "+10.3", "0", "0", "2,651", "make_signoff_run2.rst"
   "tile, second clean checkout, recovery ECO", "c264f8e", "sign-off (PASS)", "+20.0", "0", "+10.3", "0", "0", "2,651", "make_signoff_run2.rst"
   "top, second clean checkout", "61cc1c9", "final (flow parasitics)", "+10.7", "0", "-16.4", "0", "0", "-", "make_signoff_run2.rst"
   "top, second clean checkout, timing ECO", "61cc1c9", "sign-off (FAIL: shift hold)", "+6.4", "0", "-2.6 (shift)", "0", "0", "3,980", "make_signoff_run2.rst"
   "top, third clean checkout (cut off), timing ECO", "3e142b7", "ECO detailed route (estimate)", "+10.7", "-", "+5.0", "-", "0", "-", "make_signoff_run3.rst"
   "tile, fourth clean checkout", "370d799", "sign-off (PASS), then --release (PASS)", "+39.7", "0", "+10.3", "0", "0", "2,651", "make_signoff_run3.rst"
   "tile, fourth clean checkout, recovery ECO", "370d799", "sign-off (PASS), then --release (PASS)", "+20.0", "0", "+10.3", "0", "0", "2,651", "make_signoff_run3.rst"
   "tile, fifth whole run (fourth run's build)", "28df782", "sign-off (PASS)", "+39.7", "0", "+10.3", "0", "0", "2,651", "make_signoff_run5.rst"
   "tile, fifth whole run, recovery ECO", "28df782", "sign-off (PASS)", "+20.0", "0", "+10.25", "0", "0", "2,651", "make_signoff_run5.rst"
   "top, fifth whole run, timing ECO", "28df782", "sign-off (PASS), then --release (PASS)", "+6.0", "0", "+4.9 (shift)", "0", "0", "3,983", "make_signoff_run5.rst"
   "top, fifth whole run, recovery ECO", "28df782", "sign-off (PASS), then --release (PASS)", "+7.0", "0", "+9.5", "0", "0", "3,983", "make_signoff_run5.rst"
   "tile, sixth whole run (release 1.0, empty build)", "d8c6274", "sign-off --release (PASS)", "+39.7", "0", "+10.3", "0", "0", "2,651", "make_signoff_run6.rst"
   "tile, sixth whole run, recovery ECO", "d8c6274", "sign-off --release (PASS)", "+20.0", "0", "+10.25", "0", "0", "2,651", "make_signoff_run6.rst"
   "top, sixth whole run, timing ECO", "d8c6274", "sign-off --release (PASS)", "+6.0", "0", "+4.9 (shift)", "0", "0", "3,983", "make_signoff_run6.rst"
   "top, sixth whole run, recovery ECO", "d8c6274", "sign-off --release (PASS)", "+7.0", "0", "+9.5", "0", "0", "3,983", "make_signoff_run6.rst"
   "top, release 1.0 rebuilt at 9d124c0", "9d124c0", "final (flow parasitics)", "+10.7", "0", "-16.4", "0", "0", "-", "top_clock_route.rst"
   "top, E2: route balance, hold margin 10 ps", "-", "global route", "+1.8", "-", "+10.0", "0", "-", "-", "top_clock_route.rst"
   "top, E3: delay cells in the tree's hold repair", "-", "clock tree", "-16.9", "-", "+5.0", "-", "-", "-", "top_clock_route.rst"
   "top, E4: route balance, delay cells, hold margin 10 ps", "-", "global route", "+10.0", "-", "+10.0", "0", "-", "-", "top_clock_route.rst"
   "top, E4", "426401e", "final (flow parasitics)", "+4.1", "0", "-11.8", "0", "0", "-", "top_clock_route.rst"
   "top, E4, clock ECO", "426401e", "ECO detailed route (stopped, DRT-1231)", "-", "-", "-", "-", "643 (iteration 3)", "-", "top_clock_route.rst"
   "tile, seventh whole run (release 1.1 work, --record)", "7b61a90", "sign-off (PASS), record unchanged", "+39.7", "0", "+10.3", "0", "0", "2,651", "top_clock_route.rst"
   "tile, seventh whole run, recovery ECO", "7b61a90", "sign-off (PASS), record unchanged", "+20.0", "0", "+10.25", "0", "0", "2,651", "top_clock_route.rst"
   "top, seventh whole run", "7b61a90", "final (flow parasitics)", "+4.1", "0", "-11.8", "0", "0", "-", "top_clock_route.rst"
   "top, seventh whole run, clock ECO", "0212524", "ECO detailed route (FAIL)", "-", "-", "-", "-", "644", "-", "top_clock_route.rst"
   "top, seventh whole run, timing ECO on the routed top", "f3d8e5b", "ECO detailed route (FAIL)", "-13.7 (est., budget views)", "-", "+13.0 (est.)", "-", "842", "-", "top_clock_route.rst"
   "top, seventh run's top, clock ECO routed from the guides", "3658b3b", "ECO detailed route", "-", "-", "-", "-", "0", "-", "top_clock_route.rst"
   "top, seventh run's top, both ECOs routed from the guides", "3658b3b", "sign-off (FAIL: electrical, record)", "+16.3", "0", "+5.2", "0", "0", "3,675.8", "top_clock_route.rst"
   "top, timing ECO keeping the clock nets' wires", "3ad532a", "ECO detailed route (FAIL, DRT-0206)", "+10.0 (est., budget views)", "-", "+13.0 (est.)", "-", "56,322 (iteration 0)", "-", "top_clock_route.rst"
   "top, timing ECO again, slew limits a tenth in hand", "8f49e06", "sign-off (FAIL: record only)", "+16.5", "0", "+5.5", "0", "0", "3,676.3", "top_clock_route.rst"
