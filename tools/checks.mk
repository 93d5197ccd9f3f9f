# ==============================================================================
# checks.mk  Simulator and cell model commands of the own checks
# ==============================================================================

CHECK_SIM_THREADS ?= 2

# $(call cell_models,output file): simulation models of every standard cell
# that synthesis and layout may use, from the slow Liberty. Clock gates and
# macros get none, and their models come from the project.
define cell_models
mkdir -p $(dir $(1))
gatesyn models $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) -o $(1) > $(1:.v=.log) 2>&1 \
  || { tail -20 $(1:.v=.log); exit 1; }
endef

# $(call check_simulation,file list,top): one four-state run, from every
# register at X, which exits non-zero on $$error, $$fatal or a failed assertion.
# Cell models and netlists carry no time unit of their own.
check_simulation = poppy sim -f $(1) --top $(2) --threads $(CHECK_SIM_THREADS) --timescale 1ns/1ps

# $(call check_netlist_simulation,file list,top,module,seed): as above, with
# every register of the module's instances drawn at random from the seed, as
# the sign-off command's netlist runs start
check_netlist_simulation = $(call check_simulation,$(1),$(2)) --two-state=random:$(4) --two-state-module $(3)

# $(call activity_build,folder,file list,top,harness): a two-state build of a
# bench with a C++ harness that writes SAIF, as folder/power_bench. The harness
# names the model class Vpower_bench.
define activity_build
mkdir -p $(1)
poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-fatal --Mdir $(abspath $(1)) --prefix Vpower_bench \
  --top-module $(3) -f $(abspath $(2)) $(abspath $(4)) -o power_bench -j $(CHECK_SIM_THREADS) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(call activity_run,folder,plusargs): the bench above from a random start
activity_run = $(1)/power_bench +verilator+seed+1 +verilator+rand+reset+2 $(2)
