bank-02: floorplan stopped in the scan swap
===========================================

The first ``make bank-floorplan`` stopped in the POST_FLOORPLAN hook::

  Error: floorplan.tcl, 157 invalid command name "NULL"

``scan_swap`` took the register names from ``all_registers`` and looked
each one up with ``dbBlock findInst``. The database keeps bus brackets
escaped (``cfg_way_disable_q\[0\]$_SDFF_PN0_``), so 2,851 of the 2,892
lookups returned NULL. The procedure now converts each STA instance with
``sta::sta_to_db_inst``. The next run swapped all 2,884 flops::

  scan_swap: 2884 flops of clock clk replaced by SDFH, 0 left off
