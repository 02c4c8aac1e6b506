#!/usr/bin/env bash
# ===========================================================================
# run.sh : check the protocol models and their fault variants
# ===========================================================================
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
models=${MODEL_NAMES:-igu_messages igu_pipeline}
status=0

mkdir -p "$build" || exit 1
command -v rumur >/dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
command -v gcc >/dev/null || { echo "model: gcc is not installed"; exit 1; }

# Generate, compile and run one model file
# A rumur loop over an empty range counts downwards, so the models bound
# every loop by a constant. A signed value type keeps differences exact.
check() {
    local source=$1 name=$2
    rumur --threads "$threads" --value-type int32_t --pack-state off \
          --output "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1 || return 2
    gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 || return 2
    local start=$SECONDS
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    local rc=$?
    elapsed=$((SECONDS - start))
    states=$(sed -nE 's/^[[:space:]]*([0-9]+) states.*/\1/p' "$build/$name.log" | tail -1)
    first=$(grep -A2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
    [ "$rc" -eq 124 ] && return 3
    [ "$rc" -eq 0 ] && grep -q 'No error found' "$build/$name.log" && return 0
    return 1
}

# Models as written
for model in $models; do
    check "$here/$model.m" "$model"
    case $? in
        0) printf 'model: %-14s pass     %9s states %4s s\n' "$model" "$states" "$elapsed" ;;
        1) printf 'model: %-14s FAIL     %s\n' "$model" "$first"; status=1 ;;
        2) printf 'model: %-14s FAIL     does not build, see %s\n' "$model" "$build"; status=1 ;;
        3) printf 'model: %-14s FAIL     not finished in %s s\n' "$model" "$limit"; status=1 ;;
    esac
done

# Fault variants
# Each fault switch must bring back its counterexample, or the model has
# lost the check that found it.
for model in $models; do
    for fault in $(grep -Eo '^ *FAULT_[A-Z_]+ +: false;' "$here/$model.m" | grep -Eo 'FAULT_[A-Z_]+'); do
        variant=${model}_${fault,,}
        sed -E "s/^( *$fault +): false;/\1: true;/" "$here/$model.m" > "$build/$variant.m"
        if ! grep -Eq "^ *$fault +: true;" "$build/$variant.m"; then
            printf 'model: %-36s FAIL     switch not found\n' "$variant"; status=1; continue
        fi
        check "$build/$variant.m" "$variant"
        case $? in
            1) printf 'model: %-36s caught   %s\n' "$variant" "$first" ;;
            0) printf 'model: %-36s FAIL     fault not caught\n' "$variant"; status=1 ;;
            2) printf 'model: %-36s FAIL     does not build\n' "$variant"; status=1 ;;
            3) printf 'model: %-36s FAIL     not finished in %s s\n' "$variant" "$limit"; status=1 ;;
        esac
    done
done

[ "$status" -eq 0 ] && echo "model: PASS" || echo "model: FAIL"
exit "$status"
