# Registers of the start whose next state ECO 1 changes, as RTL register,
# first bit and last bit. Address 0x10 turns readable, so a read of it is no
# longer refused: the answer value, the BAD_PACKET flag and the refusal count
# are the only registers that the refusal reaches in a read. The new counter
# itself is found by the cone script as a register that only the new netlist
# has.
u_config.answer_data 0 31
u_config.errors 4 4
u_config.refused_count 0 31
