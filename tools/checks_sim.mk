# SIMULATION OF THE OWN CHECKS
# The four-state reset check runs in poppy on one thread, with the kit's timing checks off and
# the level's RTL macros.
# $(call check_sim,FILE LIST,TOP,SEED)
check_sim = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1 -nospecify --timescale 1ns/1ps $(addprefix -D ,$(RTL_DEFINES))
