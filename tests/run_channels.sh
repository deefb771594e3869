#!/bin/sh
# Channel-count test at NUM_CHANNELS = 2 and 4
set -u
cd "$(dirname "$0")/.."
build="${SIM_BUILD:-build/tb}"
mkdir -p "$build"

# The top-level bench runs the default size, so this test takes the other two
status=0
for channels in 2 4; do
    echo "run_channels: NUM_CHANNELS = $channels"
    log="$build/channels_$channels.log"

    # Run the channel-count bench in the simulator
    make -s -f tools/sim.mk sim-channels CHANNELS="$channels" > "$log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)

    # Judge the run by its exit code and last line
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        echo "run_channels: NUM_CHANNELS = $channels PASS"
    else
        echo "run_channels: NUM_CHANNELS = $channels FAIL (see $log)"
        grep -m 5 -E 'ERROR|BENCH FAIL|rror' "$log"
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit "$status"
