# ECO 1 revision (rtl/ with eco/eco1.patch); it has no database yet, so only the RTL checks can run
