bank-13: the CI steps from a clean checkout
===========================================

We copied the working tree without build/ to a scratch folder and ran, as
CI does::

  make bank-place NUM_CORES=8
  make check-floorplan
  signoff run signoff/uoc_bank.toml --early build/uoc_bank/results/asap7/uoc_bank/base/3_3_place_gp.odb

The flow ran from synthesis through global placement in 6 min 20 s and
exited with 0. check_floorplan passed. The early sign-off run failed its
sdc check only::

  fail input_delay/func: cfg_enable, cfg_invalidate, cfg_way_disable[0] and 461 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.778] ns as written at SS)
  fail driver/func: cfg_enable, cfg_invalidate, cfg_way_disable[0] and 462 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver

The configuration still lacks the bank's port budgets and its three modes.
With those entries added to a scratch copy of the configuration, the same
database gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained
and sdc passed (bank-14). Lock was not applicable in the scratch folder,
which has no lock directory beside it.
