Clean sign-off of release 1.3: run signoff6, and its release run: run release4
=============================================================================

Run signoff6
------------

``make signoff-1.3`` ran from a clean clone of commit 7a7c9f4, whose code is
release 1.3's (commit c925a89; the commits between change only documents and
run records), with an empty build folder, at the flow's 6 threads and the
sign-off command's 8. It rebuilt release 1.0 from the RTL to GDS, release 1.1's
ECO, release 1.2's spare stage and release 1.3's metal-only stage, wrote release
1.3's views, ran ``signoff run signoff/vyatka_dfu-minspots.toml --record`` and
then the project's own checks and benches of release 1.3.

- Start 2026-12-24 23:19:13, end 2026-12-25 00:40:35 (81 minutes): the flow
  from the RTL to release 1.2's GDS 6 minutes, release 1.3's stage 9, views 1,
  sign-off 55 (23:35:04 to 00:30:08), own checks and benches 10.
- Peak memory: the machine's memory in use peaked at 39.0 GB at 23:39:24, four
  minutes into the sign-off, when only placement-size jobs of the release 2.0
  study (under 2 GB) ran beside it. Sampled from 23:40:44 on, the run's own
  processes held 36.0 GB at most (23:42:35). The stages before the sign-off
  peak under 6 GB by their own logs.

.. code-block:: text

   figures: bench_frame_cycles=3.0723e+05 bench_node_cycles=48 synth_cells=77610 die_area_um2=58799
            core_area_um2=57750 cell_area_um2=14211 wire_length_um=9.0175e+05 power_mw=62.983 period_ns=0.833
            setup_slack_ns=0.017978 hold_slack_ns=0.001642 timed_endpoints=69296 exceptions=12
            excepted_endpoints=178 max_delays_ns=0.833 multicycles=3
   SIGNOFF PASS vyatka_dfu-minspots: 30 passed; not applicable: antenna, levels, faults, record
   ir: drop/VDD 1.4754 % (at most 3), 10.3 mV; drop/VSS 1.4356 % (at most 3), 10 mV

   flow check: 0 faults, 0 listed in pending
   target check: 7 of 7 targets met, 0 faults
   floorplan check: 0 faults
   spare chain check: 212 spare flops set aside, 4 in use kept in the chains, 0 faults
   top check at SS, FF, in shift at SS and FF, and at TT: passed
   scan shift: PASS, 16 chains
   RESET CHECK PASS
   every one of the 15 clock gates is wired to its macro
   spare check: PASS
   worst setup 9185.4 ps, worst hold 2.5 ps at the SRAM inputs in shift
   masks: nets rerouted: 398; layers touched M1 to M7 and V1 to V6; untouched M8, M9, V7, V8
   min-spots-roles-check: eco/min_spots_roles.tsv equals the mapping
   bench-1.3: every part passed; bench-min-spots: every case passed on build/min_spots/rtl

Every figure equals run minspots2's: setup +18.0 ps at SS, hold +1.6 ps at
FF, 62.98 mW, IR drop 1.48% on VDD and 1.44% on VSS. ``--record`` wrote the
recorded figures again unchanged (``git diff`` in the clone was empty after the
run). The four final DEFs are byte for byte those of the working build, and
those of releases 1.0 to 1.2 are those of runs signoff4 and signoff5 (first
digits of their SHA-256):

============  ==========  ===========
Release       Final DEF   Run
============  ==========  ===========
1.0           0bae5353    signoff4
1.1           603b0a48    signoff4
1.2           3d7e3ded    spares1
1.3           7fbb25fd    minspots2
============  ==========  ===========

The seven committed views of ``views/minspots`` equal the rebuilt ones.

Not run on this commit: ``make signoff-1.0``, ``-1.1`` and ``-1.2``. Releases
1.0 to 1.2 were last signed off from commit 6ad2865 and earlier (runs signoff3
to signoff5); their layouts are rebuilt byte for byte here, but their sign-off
figures were not produced again. They are signed off again, with release 2.0,
at the end of the speed-grade job.

Run release4
------------

Then, on the same build and from the same clone, ``signoff run
signoff/vyatka_dfu-minspots.toml --release -j 8 --out
build/signoff/minspots-release``.

- Start 2026-12-25 00:41:15, end 01:33:34 (52 minutes). Peak memory 37.7 GB
  of resident memory in the run's processes (00:44:16, sampled every 5 s).
  Beside it, in its first ten minutes, ran release 2.0's view, report and
  study jobs, one at a time and each under 2.1 GB by its own log.

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 97 (control): apply_coefficients.v:67: 'fetch_line == LAST_LINE' stuck at 0
         note: survivor 106 (control): solver_sequencer.v:361: 'add_valid_q & occupied(active, add_slot_q)' stuck at 1
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vyatka_dfu-minspots: 31 passed; not applicable: antenna, levels, faults

   mutants all: 100 % (at least 85), 30 of 30 caught
   mutants control: 90 % (at least 70), 18 of 20 caught (1 other proved equivalent)
   coverage lines: 97.908 % (at least 90), 1732 of 1769
   coverage branches: 96.381 % (at least 90), 799 of 829

No release bar failed. The figures equal those of run signoff6 and of the
record. The two control mutants that survive the main bench, 97 and 106, are
those of releases 1.1 and 1.2 (runs release2 and release3); the state bench
catches both, and the sign-off runs mutants on the main bench alone.

Release 1.3's hand-off set
--------------------------

``make minspots-views`` on the same build found every view up to date and
wrote its manifest again:

.. code-block:: text

   commit 7a7c9f4d2e5b0d639642bd0345ebad4b97bb1347 clean

   file	bytes	sha256
   vyatka_dfu.gds	200730166	cb3dec9d123a90036d3c2d269bed94bda1e9ff46e1755a4b24420679a0eba8f9
   vyatka_dfu.v	26300328	109a7e23e63a91d38b81252ece9e39f6b45aa65573ad66a9f3e2c7291626b6aa
   vyatka_dfu.spef	158871270	fb866ef72728d5aff05647d1c20f4e8cc1c39f4e0259a68deda241c7a642b9bc
   vyatka_dfu.lef	40910	be94717f322b0736eedb06a360c30499475e0031a87f2b5960785cb09fcb6132
   vyatka_dfu_ss.lib	570278	02c0877e35d73a775cf1580b26acd46f3b5aa30354bd223ce91029a9cb04b56f
   vyatka_dfu_ff.lib	572884	1026e1cd963200f8295f3fc3be9472f3544d1d0041d27cdf58150bc630ac36f3
   vyatka_dfu_func.sdc	109859	4e71a184ab09385ec58f8b795c60d38675ba877f41a3f0eeb9a3187f461bf602
   vyatka_dfu_shift.sdc	109602	0e7d51b5538fcd46e2c359e0d8d8fe5da42a316559c697eae623adc69d680390
   vyatka_dfu_shift_ss.lib	570296	aadb49ef9f45f835e711654dab015ca465802fdef2d40a7c276cf14d84a83bbc
   vyatka_dfu_shift_ff.lib	572902	3f784dded3ddc662a0734f45f29a89a030424cb9ddaba337ba49a6b8956c1a08
   vyatka_dfu_tt.lib	579123	db0b5a5b5705161b23df644680b07e3ecf3c49fb6f750685bd37eba2264d6e18

Every file but the GDS equals the working build's set byte for byte. The two
GDS files differ in 1,680 bytes, all of them the date and time fields of the
library and structure headers, which the GDS writer stamps at each run.
