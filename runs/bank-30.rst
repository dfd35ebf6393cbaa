bank-30: detailed routing of the bank at fourteen threads
=========================================================

The bank's detailed routing is the longest step before the top can start:
95 min 27 s at eight threads in run bank-29, while nothing else ran beside
it but the top's synthesis (24 s). This run repeats that step alone, from
bank-29's global routes (``5_1_grt.odb`` of the same clean build folder), at
fourteen threads in a flow variant of its own::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/uoc_bank/config.mk \
      WORK_HOME=build/uoc_bank NUM_CORES=14 FLOW_VARIANT=thr14 do-5_2_route

The router read the same markers after each round as at eight threads
(12,574, 3,030, 2,438, ... 0), and wrote a database that is byte for byte
the one of bank-29::

    f0a386006d1db27b941f8c24c97bbf132fc0c157  base/5_2_route.odb
    f0a386006d1db27b941f8c24c97bbf132fc0c157  thr14/5_2_route.odb

The step took 45 min 41 s (1054% of a core on average, 13.4 GB at its
peak), against 95 min 27 s. The first round took 9 minutes against 18.

=====================================  ===============  ===============
figure                                 bank-29          bank-30
=====================================  ===============  ===============
threads                                8                14
detailed routing                       95 min 27 s      45 min 41 s
peak memory                            11.1 GB          13.4 GB
database (SHA-1)                       f0a38600...      f0a38600...
=====================================  ===============  ===============

Since the layout does not depend on the thread count, the bank's detailed
routing now runs at fourteen threads (``BANK_ROUTE_CORES`` in
mk/uoc_bank.mk), and the top's at fourteen as well, against twelve before.
The rest of the bank's flow stays at eight threads, because global
placement and the repairs were not tested at another count. Only the
routing step was run here, so no sign-off belongs to this run.
