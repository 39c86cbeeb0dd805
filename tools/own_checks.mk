# The simulator's command lines for the project's own checks. The checks in
# tests/rules.mk and tests/cosim.mk take the simulator only from here.

# $(call own_simulate,top,file list) runs a four-state simulation from X, with
# the cells' timing left out
own_simulate = $(POPPY) sim -nospecify --threads 4 --top $(1) -f $(2)

# $(call own_cosimulate,top,file list,seed,plusargs) runs the same four-state
# simulation with one seed for the simulator and the bench
own_cosimulate = $(POPPY) sim -nospecify --threads 4 --top $(1) -f $(2) --seed $(3) +seed=$(3) $(4)
