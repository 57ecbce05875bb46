#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
missing=()

# COMMANDS
# The flow and the checks call python3, OpenROAD, KLayout and patch. The sign-off command builds
# its benches with Verilator, make and the C and C++ compilers, and runs its LVS in Magic
# and Netgen. The synthesis, layout, simulation and equivalence tools are listed in
# tools/required.txt, and the arguments add more.
commands=(signoff python3 openroad sta klayout yosys yosys-abc verilator magic netgen make cc c++ patch)
if [[ -r $root/tools/required.txt ]]; then
    while read -r command _; do
        [[ -z $command || $command == \#* ]] || commands+=("$command")
    done < "$root/tools/required.txt"
else
    missing+=("list $root/tools/required.txt")
fi
commands+=("$@")

for command in "${commands[@]}"; do
    command -v "$command" > /dev/null || missing+=("command $command")
done

# PYTHON MODULES
# The tests and the text checks run in python3. The layout checks and readings run in
# PYTHON_EXE where it is set, and the GDS is written in KLayout's own Python.
check_module() {
    local python=$1
    local module=$2
    if ! command -v "$python" > /dev/null; then
        if [[ $python != python3 && ! " ${missing[*]} " =~ " interpreter $python " ]]; then
            missing+=("interpreter $python")
        fi
        return
    fi
    "$python" -c "import $module" > /dev/null 2>&1 || missing+=("module $module in $python")
}

check_module python3 pytest
check_module python3 klayout.db
layout_python=${PYTHON_EXE:-python3}
if [[ $layout_python != python3 ]]; then
    check_module "$layout_python" klayout.db
fi
check_module "$layout_python" klayout.lay

if command -v klayout > /dev/null; then
    probe=$(mktemp --suffix=.py)
    echo 'import pya' > "$probe"
    klayout -b -r "$probe" > /dev/null 2>&1 || missing+=("module pya in klayout")
    rm -f "$probe"
fi

# VERDICT
if (( ${#missing[@]} )); then
    printf 'missing %s\n' "${missing[@]}"
    echo "FAIL tools: ${#missing[@]} missing, the README lists what must be installed"
    exit 1
fi
echo "PASS tools: ${#commands[@]} commands, and the Python modules in python3, $layout_python and KLayout"
