# Endpoints that the release 1.1 change must change (m2l Release 1.1 ECO Plan, section 2)
port prdata[*
port pslverr
register u_apb/irq_register*
register u_apb/step_target*
register u_apb/count_loaded*
register u_apb/event_flags[5]*
register u_apb/irq_enable[5]*
