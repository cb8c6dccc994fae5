# Registers whose next state the release 1.1 change alters (read data of ID and STATUS).
# The new header-error registers are found by name. Equivalence with the changed RTL proves the list.
u_cfg.cfg_resp_data[0]
u_cfg.cfg_resp_data[1]
u_cfg.cfg_resp_data[8]
u_cfg.cfg_resp_data[9]
