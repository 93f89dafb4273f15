# Optimization of a bench build, read after Verilator's own makefile
OPT_FAST := -O1
OPT_GLOBAL := -O1

# The testbench's main sequence becomes one coroutine of about 100,000 lines,
# which g++ takes 13 minutes over at -O1 and two at -O0. The testbench's class
# does little work a cycle, so it is built like the slow code, with the slow
# precompiled header. The settings are private, so that the fast header that
# these objects also depend on keeps -O1.
BENCH_OBJS := $(filter $(VM_PREFIX)_hollyford_bls_tb%,$(VK_OBJS_FAST))

$(BENCH_OBJS): private OPT_FAST := $(OPT_SLOW)
$(BENCH_OBJS): private VK_PCH_I_FAST := $(VK_PCH_I_SLOW)
$(BENCH_OBJS): $(VK_PCH_H).slow.gch
