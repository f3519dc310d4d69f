# Simulator and timer command lines for the project's own checks (checks/checks.mk)

CHECK_THREADS ?= 2

# $(call check_sim_files,LIST,SOURCES): file list with the kit's cell and SRAM models as libraries
check_sim_files = printf '%s\n' $(2) $(addprefix -v ,$(SIM_MODELS)) > $(1)

# $(call check_sim,LIST,TOP,DEFINES,PLUSARGS): one four-state run from an unknown start,
# without the models' timing checks, which fire on zero-delay edges
check_sim = $(SIM) sim --threads $(CHECK_THREADS) -nospecify $(addprefix -D ,$(3)) -f $(1) --top $(2) $(4)

# $(call check_timer,SCRIPT): one session of the layout tool on a script of OpenROAD commands
check_timer = $(PNR) -exit -no_init -threads $(CHECK_THREADS) $(1)
