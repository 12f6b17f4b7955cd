# delivered ECO revision (rtl/ with eco/eco1.patch, then eco/eco2.patch); it has no database yet,
# so only the RTL checks can run
