# Tool commands of the project's own checks: poppy (simulation), laypnr (DEF from a database)

CHECK_THREADS := 4
CHECK_TIMEOUT_S := 600

# $(call simulate,FILE_LIST,TOP,LOG): four-state simulation from X, shown as it runs; the status is the simulator's
simulate = set -o pipefail; timeout $(CHECK_TIMEOUT_S) poppy sim -f $(1) --top $(2) --threads $(CHECK_THREADS) 2>&1 | tee $(3)

# $(call database_def,DATABASE,DEF,LOG): write the DEF of a layout database
database_def = DEF_DATABASE=$(1) DEF_FILE=$(2) laypnr -exit -no_init -threads $(CHECK_THREADS) -log $(3) scripts/write_def.tcl > /dev/null 2>&1 || { tail -20 $(3); exit 1; }

