# ----------------------------------------------------------------------------
# checks.mk : simulator calls of the netlist checks
# ----------------------------------------------------------------------------

# ============================================================================
# Netlist simulation
# ============================================================================

# Netlists run in four states with the kit's cell models and no specify
# blocks, so every cell is a zero-delay function.
SIM_THREADS         := 3
SIM_TIMEOUT_S       := 1800
SIM_NETLIST_OPTIONS := -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                       --timescale 1ns/1ps

# The workload starts its flops from random values, not X, as a chip does
SIM_POWER_OPTIONS   := -initreg random:1 --seed 1

# $(call netlist_sim,DIR,NAME,SOURCES,TOPS,ARGUMENT_FILES,PLUSARGS)
# runs one simulation with the cell list DIR/cells.f. The design's output
# goes to DIR/NAME.log and the simulator's messages to DIR/NAME.messages.
netlist_sim = timeout $(SIM_TIMEOUT_S) $(SIM) sim $(SIM_NETLIST_OPTIONS) -f $(1)/cells.f $(3) \
  $(foreach top,$(4),--top $(top)) $(foreach file,$(5),-f $(file)) $(6) \
  > $(1)/$(2).log 2> $(1)/$(2).messages

# $(call power_sim,DIR,NAME,SOURCES,TOPS,ARGUMENT_FILES,PLUSARGS) as above,
# from random flop values
power_sim = timeout $(SIM_TIMEOUT_S) $(SIM) sim $(SIM_NETLIST_OPTIONS) $(SIM_POWER_OPTIONS) \
  -f $(1)/cells.f $(3) $(foreach top,$(4),--top $(top)) $(foreach file,$(5),-f $(file)) $(6) \
  > $(1)/$(2).log 2> $(1)/$(2).messages
