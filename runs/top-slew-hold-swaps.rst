Hold swaps in the top's slew stage
==================================

Run ``signoff-clean-5`` (commit ``2c4d77e``) stopped in the top's slew stage on hold at FF: the hold stage's repair had ended at +6.02 ps on its own parasitics, and the extraction of its routed result read -5.78 ps.
This record gives the cause as read from that run's reports and the change of commit ``d3a79b2`` that the rest of the run then used.

The path
--------

From ``reports/hold_after_hold_paths.txt`` and ``reports/slew_before_hold_paths.txt`` of the hold stage (``14_hold.odb`` with its OpenRCX extraction ``slew_before.spef``):

* ``g_slot[4].u_merge.u_link_buffer.in_ready`` (clock at 309.4 ps at FF) through ``wire20498`` (``BUFx10``, LVT) and ``wire20497`` (``BUFx2``, LVT) to the scan input of ``u_reset_pipe.stage[20]`` (clock at 373.6 ps): -5.78 ps at FF.
  It is a shift path of the chain, timed in the flow's constraints, where ``scan_en`` is free.
* The capturing register's clock runs through a ``BUFx12`` that the hold stage's clock edit gave it in the same round (``clock register u_reset_pipe.stage[20] moved from clknet_1_0__leaf_clknet_clkbuf_band_1_0_0_regs to its own BUFx12``, ``logs/14_hold.log``), since its clock slew was the die's worst (75.9 ps at global route).
  The repair timed every net that the round changes on placement estimates; routed and extracted, this path read at least 11.8 ps less than in the repair's last figure, in which every endpoint had +6.02 ps or more.
* The next endpoint, ``g_slot[1].u_feeder.g_bank[0].u_bank.pair_p[47]/D``, read +0.60 ps; every other endpoint read +3.38 ps or more.
* Setup at SS through the three cells of the failing path was over 330 ps.

The change
----------

The slew stage already swaps cells between threshold flavours on the routed database, which keeps every wire and so the extraction that it times on.
From ``d3a79b2`` it also gives each endpoint under 2 ps of hold at FF the next slower flavour (SLVT to LVT, LVT to RVT) of the cells of its worst path, the launching register included and the capturing register, clock gates and latches left out.
A swap that leaves setup at SS through the cell under the stage's setup margin of 10 ps is taken back, as is one whose output slew or load then falls within its margin of the limit.
The stage's path walks now stop at the launching register's clock pin: a path's pins go on through the clock tree, and without the stop the setup swaps could have given a clock buffer a faster flavour (none did on any recorded run, since no register-to-register path was under the margin).

The stage on that database
--------------------------

The stage of ``d3a79b2``, run by hand on the hold stage's database of ``signoff-clean-5`` with its output in a scratch folder (2 min 14 s on 12 threads), printed:

.. code-block:: text

   before: setup at SS -3.32 ps, hold at FF -5.78 ps, hold at SS 11.39 ps
   round 1: _50059_ AOI21x1_ASAP7_75t_R -> AOI21x1_ASAP7_75t_L
   setup round 1: 2 endpoints under 10.0 ps at SS, worst -3.32 ps
   (six setup swaps, as in the failed stage)
   hold round 1: 2 endpoints under 2.0 ps at FF, worst -5.78 ps
   hold round 1: wire20497 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, setup at SS through it 721.45 ps
   hold round 1: wire20498 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_R, setup at SS through it 710.58 ps
   hold round 1: g_slot[4].u_merge.u_link_buffer.in_ready$_SDFF_PN0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, setup at SS through it 338.79 ps
   hold round 1: g_slot[1].u_feeder.incoming[47]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, setup at SS through it 688.46 ps
   after: setup at SS 14.97 ps, hold at FF 3.38 ps, hold at SS 18.66 ps
   11 cells swapped

The two buffers alone left -0.11 ps; the launching register's RVT twin brought the path to +0.60 ps.

A weakness found on the way
---------------------------

The first version of the setup guard read each pin's ``slack_max`` property after each swap.
The stage then ended with setup at SS read as -1,498.11 ps, where the same swaps with a full worst-slack query after each gave +14.97 ps, and the same swaps made by hand without the property reads gave +14.97 ps too.
The guard now takes the worst path through each output pin with ``find_timing_paths -through``, and the stage's figures equal those of the checked sequence.
The cause in the timer is not found; sign-off times the layout in its own sessions, so the figure that decides is not the stage's.

Where it went
-------------

The run ``signoff-clean-5`` went on from this stage at ``d3a79b2``; its record gives the result.
