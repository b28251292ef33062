# Simulator and router command lines of the power breakdown (mk/power_breakdown.mk)

# One bench run on a netlist without cell delays, with the activity of one scope as SAIF:
# $(call power_simulate,file list,top,seed,plusargs,activity file,scope,status file,more options)
power_simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) -nospecify $(4) \
    --activity $(5) --activity-scope $(6) --status $(7) --status-ended $(8)

# Activity counted from the first time, and the run ended at the second (both in ticks)
power_window = --activity-from $(1) -timeout $(2)

# A run that its time limit ended exits with status 1 and leaves this status line, with
# the time of its last event in ticks
POWER_TIME_LIMIT_STATUS := ^timeout ([0-9]+)$$

# One router session on a script
power_session = $(PNR) -threads $(THREADS) -exit $(1)
