bank-06: clean checkout, outline too small for 16 filter entries
================================================================

We copied the repository without build/ to a scratch folder and ran
``make bank-place NUM_CORES=8`` from an empty build. It finished in
4 min 18 s with exit status 0. The RTL had moved to 16 filter entries in
the meantime, and the floorplan hook printed::

  outline: cells 3065.1 um2 (3350 flops at scan size), SRAMs 1717.0 um2
  outline: at 52% the core needs 9196.4 um2, 117.45 x 78.30 um at 3:2
  outline: the fixed core 110.928 x 73.682 um (1.505:1) is at 58.5% starting utilization

check_floorplan failed on it, as it should::

  FAIL: utilization 58.8% is not 52% within 2 points

``signoff run signoff/uoc_bank.toml --early`` passed lock, placement,
exceptions and constrained, and failed sdc because the configuration has
no ``[[timing.port]]`` entry yet (input_delay, output_delay, driver and
load, each "no [[timing.port]] gives ..."). The outline was re-derived in
bank-07.
