# SIMULATOR FOR THE PROJECT'S OWN CHECKS: poppy
# $(call own_sim,FILE_LIST,TOP,PLUSARGS) compiles and runs at once in four states, with the kit's cells
# functional and without delays. It exits 1 on $error, $fatal or a failed assertion.
SIM_THREADS ?= 4
own_sim = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) --seed 1 $(3)
