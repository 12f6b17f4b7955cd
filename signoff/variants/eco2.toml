# ECO 2 revision (rtl/ with eco/eco2.patch); it has no database yet, so only the RTL checks can run
