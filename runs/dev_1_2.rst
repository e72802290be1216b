Release 1.2 development build and stopped release runs
======================================================

Development build (dev_1_2)
---------------------------

A clean clone of commit ``87fca88`` (the first tree of
``runs/tree_1_2.rst``, trial t8, without the power recovery) ran
``make signoff THREADS=7`` from a copy of the development build's synthesis
and placement. The placement and the tree stage came out identical to the
trials'. It found four faults, each fixed before the release run:

- **Insertion grows in extraction.** At SS the routed and extracted tree
  reached the sinks 286.2 to 336.2 ps after the mux (315.6 to 365.7 ps after
  the ``clk`` pin), against 268.5 to 306.5 ps in the tree stage's estimate.
  The path through the east trunk buffer to a writer gate read 34 ps later
  than estimated::

    estimate   clkbuf_trunk_2  out 123.7   u_gate_writer/u_icg_copy6  out 177.8
    extracted  clkbuf_trunk_2  out 144.0   u_gate_writer/u_icg_copy6  out 210.1

  The latest writer sink carried 56 ps of trim, set on the estimate. The
  check failed at SS with
  ``FAIL: insertion 335.6 ps from the clock mux output at SS exceeds 300 ps``
  and passed the 380 ps port bound (365.1 ps).
- **Hold at FF.** Sign-off read -3.6 ps of hold at FF (func) and -2.9 ps
  (shift) on ``s_axis_tvalid`` to ``u_input/beat_valid``. The timing ECO had
  read its constraints before the extraction, so the port delays, which
  follow the mean clock arrival at the registers, came from an unextracted
  tree. The ECO now reads the SPEF first and repairs hold below 5.4 ps
  (commit ``3b263ed``).
- **Frozen start.** ``signoff``'s frozen check stopped on the start DEF with
  "start.v holds no cell in celadon_fmt". The DEF now holds the ten SRAM
  macros as well, and the check then passed (4 of 4 items) on this layout.
- **Record.** ``runs/signoff.csv`` had no row for ``celadon_fmt_1_2``, so the
  release run records its figures (``SIGNOFF_FLAGS=--record``).

Its other figures: setup +22.6 ps at SS, sign-off power 66.9 mW (41.1 mW in
the SRAMs), 48,933 cells placed, skew 51.8 ps at TT and 51.9 ps at FF. The
idle-power check, run by hand with the ICGx4 and ICGx8DC models that the
build lacked, read 2.3% idle, 5.023 mW in the clock group and 34.120 mW of
standard cells at full load.

The power recovery stage was tried on a copy of this build's routed
database. Its size step first stopped when an endpoint's hold fell with no
changed cell on its path (fixed in ``98e5da6``), and its routing stopped
after six minutes on DRT-1231, a pin without an access point on a net that
no change touched (fixed in ``327d1a1`` by clearing every signal wire).

Stopped release runs
--------------------

- ``release12_a`` (commit ``acef70d``) was stopped by mistake at 40 minutes,
  in detailed routing, together with a run that was restarted.
- ``release12_b`` (commit ``3b263ed``) carried twice the width and spacing on
  the four clock trunk nets, meant to take back the trunk's delay in
  extraction. Detailed routing stalled at 34 to 40 violations for over twenty
  iterations, 24 of them "Rect Only" on ``clknet_trunk_1`` and
  ``clknet_trunk_2``. It was stopped, and the trunk went back to the default
  width (commit ``f59b2fa``).

Hold stage and recovery trials after release12_r1
-------------------------------------------------

These trials ran on copies of release12_r1's build (commit ``271323d``'s
layout) before the release run that follows it.

- **Hold stage, first version** (``flow/pnr/hold.tcl`` of ``2434448`` with
  its buffer step aimed at 8 ps), on release12_r1's ``14_recover.odb``:
  FF hold read 2.65 ps, as in sign-off. Two cells of the short path went to
  RVT (6.67 ps), one HB cell went in (8.01 ps predicted), and every signal
  net was routed again with no router violation. The check then read FF
  hold 6.29 ps and SS setup 19.92 ps in both modes. The 1.7 ps lost to the
  reroute is why buffers aim 3.6 ps over the goal. Since a flavour swap
  moves no wire, the stage now inserts buffers only below the 5.4 ps floor.
  On the unrepaired database the check failed as it should::

    Error: hold.tcl, 227 Hold: func FF hold 2.65 ps is below the 5.4 ps floor

- **Recovery with LVT to RVT moves, and the hold stage** (``2434448``), from
  release12_r1's ``13_eco.odb`` through sign-off: the size step tried
  12,717 flavour moves and the timing repair restored 2,819 of them, mostly
  SLVT ones, so that the predicted TT power was 48.912 mW against 48.641 mW
  with SLVT to LVT alone. The routed result was kept (SS setup +12.4 ps,
  FF hold 2.1 ps), and the hold stage moved three cells to RVT (6.14 ps).
  Sign-off then read hold +6.144 ps at FF and setup +12.4 ps, and failed on
  four checks: routing, DRC and LVS, because the hold stage had extracted
  before writing its database, which drops the router's patches (18,560 of
  'enclosure of V1 by M2 on one side', 10 shapes of the database missing
  from the GDS); slew at SS on 30 pins behind
  ``u_lanes/g_quarter[3].u_quarter/_134_``, an INVx3 that the recovery had
  downsized to INVx1 on a nine-load net (329 ps against 320 ps once
  rerouted); and the stale pending row of the hold goal. Commits
  ``9481e3f`` (SLVT to LVT alone), ``437d18b`` (no extraction before the
  write, a 288 ps slew limit while cells change, and slew and capacitance
  checks after the reroute and in the hold stage) and ``5bd68da`` (the row
  removed) followed.
- The recovery and hold stage of ``437d18b`` ran once more from that
  ``13_eco.odb``: 9,267 cells changed, predicted TT power 48.629 mW against
  50.690 mW before (timer's default activity), and the routed result was
  kept with SS setup +17.8 ps (13.3 ps below the prediction on one
  endpoint), SS hold +13.5 ps, FF hold 3.0 ps and no pin over its slew or
  capacitance limit at SS. The hold stage moved two cells to RVT, and its
  checks read FF hold 7.03 ps and SS setup 17.83 ps in both modes, with no
  pin over a limit. That build's sub-make then started the new tree stage,
  because the clone held the new ``cts.tcl``, and it was stopped before
  sign-off.
- Release run ``release12_c`` (``2434448``) was stopped in synthesis to
  take the new tree stage, and ``release12_d`` (``9481e3f``) in detailed
  routing when the trial above showed the lost patches and the slew miss.
- ``release12_e`` (clean clone of ``437d18b``, the hold goal's pending row
  still in ``tb/pending``) built the new tree (365 trim buffers, as trial
  t18), and its timing ECO read setup +17.1 ps and hold -11.4 ps before
  repairing. The recovery changed 9,260 cells and kept its routed result:
  SS setup +11.5 ps (10.79 ps below the prediction on one endpoint), SS
  hold +11.9 ps, FF hold 3.2 ps, no pin over its slew or capacitance limit
  at SS. The hold stage moved one data-path cell to RVT (3.16 ps), found
  nothing else to move on the short paths, which run from writer data
  registers through one RVT inverter to the ``wd_in`` pins of the fourth
  bank pair, and inserted nine HB4xp67 cells, after which its own session
  read 8.00 ps. After every signal net was routed again the check read
  3.04 ps on ``u_writer/write_data[480]`` to ``wd_in[96]`` of
  ``u_buffer/u_bank_h1_b3``, a path that no buffer had touched, and
  stopped the build::

    Error: hold.tcl, 239 Hold: func FF hold 3.04 ps is below the 5.4 ps floor

- On a copy of ``release12_e``'s recovered database, the hold stage of
  ``83eb2b9`` moved the ten launching registers of the remaining short
  paths to RVT, with no wire changed. Its checks read FF hold 8.00 ps,
  SS setup +11.48 ps and SS hold +11.89 ps, and no pin over its slew or
  capacitance limit, in both modes.
- The buffer step's new routing of the changed nets alone, tried on another
  copy of that database, stopped on DRT-1231 (a pin without an access
  point, ``u_lanes/g_quarter[0].u_quarter/g_lane[6].u_lane/base[7]$_DFF_P_/SI``,
  on a net that no change touched), and the stage fell back to routing
  every signal net.
