#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run one model variant
# ----------------------------------------------------------------------------
#
# run.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the property that the variant must break.

set -u

name=$1
model=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-8}
limit=${MODEL_LIMIT:-300}
cflags=${MODEL_CFLAGS:--O2 -mcx16}

mkdir -p "$build" || exit 1
source="$build/$name.m"
log="$build/$name.log"
cp "$model" "$source" || exit 1

# constant overrides
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    hits=$(grep -c "^  $constant *: .*;" "$source")
    if [ "$hits" != 1 ]; then
        echo "FAIL $name: constant $constant found $hits times in $model"
        exit 1
    fi
    sed -i "s/^\(  $constant *: \).*;/\1$value;/" "$source"
done

command -v rumur >/dev/null || { echo "FAIL $name: rumur not installed"; exit 1; }
rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$source" \
    > "$build/$name.gen.log" 2>&1 || { echo "FAIL $name: rumur rejected the model"; exit 1; }
cc $cflags -o "$build/$name" "$build/$name.c" -lpthread \
    > "$build/$name.cc.log" 2>&1 || { echo "FAIL $name: C compile failed"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$log" | tail -1)

if [ "$status" = 124 ]; then
    echo "FAIL $name: no verdict within $limit s"
    exit 1
fi

verdict=$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|read of undefined|out-of-range' "$log" \
    | sed 's/^[[:space:]]*//')

if [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
        echo "PASS $name: $states states, $seconds s, $threads threads"
        exit 0
    fi
    echo "FAIL $name: ${verdict:-exit status $status}"
    exit 1
fi

# a negative variant must break exactly the property it targets
case "$verdict" in
    *"$expect"*)
        echo "PASS $name: fails as expected ($expect), $seconds s"
        exit 0 ;;
esac
echo "FAIL $name: expected a violation of \"$expect\", got: ${verdict:-exit status $status}"
exit 1
