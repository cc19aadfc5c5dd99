# shared by the equivalence scripts

yaml_list() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

lib_options=()
for lib in $LIB_FILES; do
    lib_options+=(--lib "$lib")
done

# held inputs (NAME=VALUE) as a YAML map's entries
constants=()
for held in $HELD_INPUTS; do
    constants+=("${held%=*}: ${held#*=}")
done

# the job's last keys, the same for every check
job_run_keys() {
    printf '%s\n' "budget_wall_s: $EQUIV_BUDGET_S" "threads: $THREADS" "report_json: 'report.json'" "log_file: 'eqcheck.log'"
}
