# Detected stream checks

import argparse
import os
import sys

import numpy as np

DETECTOR_DELAY = 37
SHORT_FALL_BITS = 256
REFERENCE_TAIL_BITS = 128
DELAY_SEARCH_BITS = 64


def say(label, message):
    print("%s: %s" % (label, message), flush=True)


def cannot_run(label, message):
    say(label, "FAIL, the check cannot run: %s" % message)
    sys.exit(1)


def read_lines(label, path):
    if not os.path.isfile(path):
        cannot_run(label, "no file %s" % path)
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_stream(label, path, timed=False):
    """Stream bits in time order, from one det_data nibble per line with bit 3 first, and with timed
    the det_clk edge of each nibble, the second word of its line."""
    bits = []
    edges = []
    for number, line in enumerate(read_lines(label, path), 1):
        words = line.split()
        if len(words[0]) != 1 or words[0] not in "0123456789abcdefABCDEF" or len(words) != 1 + timed \
                or (timed and not words[1].isdigit()):
            cannot_run(label, "line %d of %s is %r, not one hex digit%s" % (number, path, line,
                                                                           " and an edge" if timed else ""))
        value = int(words[0], 16)
        bits.extend((value >> shift) & 1 for shift in (3, 2, 1, 0))
        if timed:
            edges.append(int(words[1]))
    if timed:
        return np.array(bits, dtype=np.int8), np.array(edges, dtype=np.int64)
    return np.array(bits, dtype=np.int8)


def read_written(label, case):
    """Written NRZ bits and the sample count of a generated case."""
    config = read_lines(label, os.path.join(case, "config.hex"))
    try:
        pairs = int(config[4], 16)
    except (IndexError, ValueError):
        cannot_run(label, "config.hex of %s holds no pair count" % case)
    text = "".join(read_lines(label, os.path.join(case, "bits.txt")))
    if not text or set(text) - {"0", "1"}:
        cannot_run(label, "bits.txt of %s holds other than 0 and 1" % case)
    return np.array([int(bit) for bit in text], dtype=np.int8), 2 * pairs


def verdict(label, failed, detail, expect):
    """Print the verdict and return the exit code; with expect fail the check must fail."""
    if expect == "pass":
        if failed:
            say(label, "FAIL, %s" % detail)
            return 1
        say(label, "PASS, %s" % detail)
        return 0
    if failed:
        say(label, "PASS, the check fails on the faulty copy as expected (%s)" % detail)
        return 0
    say(label, "FAIL, the check passes on the faulty copy (%s)" % detail)
    return 1


def check_written(arguments):
    """Decoded stream against the written bits over the second half of the read."""
    label = arguments.label
    stream, _ = read_stream(label, arguments.stream, timed=True)
    written, samples = read_written(label, arguments.case)
    say(label, "%d stream bits from %d samples, %d written bits" % (len(stream), samples, len(written)))
    if len(stream) < samples - SHORT_FALL_BITS:
        cannot_run(label, "the stream ends %d bits short of the samples" % (samples - len(stream)))

    # Undo the NRZI: stream bit b is d(b - 37) and bhat(-38) is 0, so bhat(b - 37) is the parity up to b
    decided = np.bitwise_xor.accumulate(stream)

    # Find the bit offset with the fewest wrong bits over the second half
    half = np.arange(len(decided) // 2, len(decided))
    results = []
    for offset in range(-arguments.window, arguments.window + 1):
        source = half - DETECTOR_DELAY + offset
        inside = (source >= 0) & (source < len(written))
        wrong = decided[half[inside]] != written[source[inside]]
        results.append((int(wrong.sum()), int(inside.sum()), offset, half[inside][wrong]))
    results.sort(key=lambda result: result[0])
    errors, compared, offset, places = results[0]
    say(label, "second half, stream bits %d to %d: %d wrong of %d at bit offset %+d; next best offset %+d with %d wrong"
        % (half[0], half[-1], errors, compared, offset, results[1][2], results[1][0]))
    if compared < len(half) - 2 * arguments.window:
        cannot_run(label, "only %d of %d stream bits have a written bit" % (compared, len(half)))

    # Count the first half at that offset too, for the record
    first = np.arange(0, len(decided) // 2)
    source = first - DETECTOR_DELAY + offset
    inside = (source >= 0) & (source < len(written))
    wrong = np.nonzero(decided[first[inside]] != written[source[inside]])[0]
    say(label, "first half at that offset: %d wrong, the last at stream bit %s"
        % (len(wrong), first[inside][wrong[-1]] if len(wrong) else "none"))
    if errors:
        say(label, "wrong bits of the second half from stream bit %d to %d" % (places[0], places[-1]))

    return verdict(label, errors > 0, "%d wrong bits of %d in the second half" % (errors, compared), arguments.expect)


def agreement(stream, reference, delay):
    """Bits of stream that agree with reference delayed by delay bits, counted up to the first difference."""
    start = max(delay, 0)
    length = min(len(stream), len(reference) + delay) - start
    if length <= 0:
        return 0
    differ = np.nonzero(stream[start:start + length] != reference[start - delay:start - delay + length])[0]
    return start + (int(differ[0]) if len(differ) else length)


def check_stream(arguments):
    """Netlist stream against the RTL stream, nibble and det_clk edge, and the RTL stream against the
    expected one."""
    label = arguments.label
    stream, stream_edges = read_stream(label, arguments.stream, timed=True)
    reference, reference_edges = read_stream(label, arguments.reference, timed=True)
    expected = read_stream(label, arguments.expected)
    say(label, "stream bits: netlist %d, RTL %d, expected %d" % (len(stream), len(reference), len(expected)))

    # Hold the RTL to the expected stream first, as an exact prefix of all but its last bits
    if len(reference) < len(expected) - REFERENCE_TAIL_BITS or len(reference) > len(expected):
        cannot_run(label, "the RTL gave %d bits, expected %d less at most %d"
                   % (len(reference), len(expected), REFERENCE_TAIL_BITS))
    differ = np.nonzero(reference != expected[:len(reference)])[0]
    if len(differ):
        cannot_run(label, "the RTL stream differs from the expected one from bit %d" % differ[0])
    say(label, "RTL stream equals the first %d bits of the expected stream" % len(reference))

    # Compare the netlist with the RTL, and find the delay that explains the most of it
    differ = np.nonzero(stream[:len(reference)] != reference[:len(stream)])[0]
    same_length = len(stream) == len(reference)
    if len(differ) == 0 and same_length:
        say(label, "netlist stream equals the RTL stream, %d bits" % len(stream))

        # Hold every nibble to the det_clk edge on which the RTL presents it
        shifts = stream_edges - reference_edges
        moved = np.nonzero(shifts)[0]
        if len(moved) == 0:
            return verdict(label, False, "the netlist stream equals the RTL stream, %d bits, each nibble on the "
                           "RTL's det_clk edge" % len(stream), arguments.expect)
        counts = ", ".join("%d nibbles %+d" % (np.count_nonzero(shifts == shift), shift)
                           for shift in sorted(set(shifts[moved].tolist())))
        say(label, "%d of %d nibbles leave on another det_clk edge than in the RTL (%s edges), the first nibble %d"
            % (len(moved), len(shifts), counts, moved[0]))
        return verdict(label, True, "the netlist presents %d of %d nibbles on another det_clk edge than the RTL"
                       % (len(moved), len(shifts)), arguments.expect)
    if len(differ):
        say(label, "netlist stream differs from the RTL stream first at bit %d, %d of %d bits differ"
            % (differ[0], len(differ), min(len(stream), len(reference))))
    else:
        say(label, "netlist stream has %d bits, the RTL stream %d" % (len(stream), len(reference)))
    best = max(range(-DELAY_SEARCH_BITS, DELAY_SEARCH_BITS + 1), key=lambda delay: agreement(stream, reference, delay))
    say(label, "netlist stream equals the RTL stream delayed by %+d bits over its first %d bits"
        % (best, agreement(stream, reference, best)))
    return verdict(label, True, "the netlist stream differs from the RTL stream, best fit a delay of %+d bits" % best,
                   arguments.expect)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    written = commands.add_parser("written", help="stream against the written bits of a generated case")
    written.add_argument("--case", required=True, help="folder with config.hex and bits.txt")
    written.add_argument("--window", type=int, default=16, help="bit offsets searched either side")
    stream = commands.add_parser("stream", help="netlist stream against the RTL stream")
    stream.add_argument("--reference", required=True, help="RTL stream")
    stream.add_argument("--expected", required=True, help="expected stream of the case")
    for command in (written, stream):
        command.add_argument("--stream", required=True, help="recorded nibbles, one per line")
        command.add_argument("--label", required=True)
        command.add_argument("--expect", choices=("pass", "fail"), default="pass",
                             help="fail: the check passes only when the stream is wrong")
    arguments = parser.parse_args()
    sys.exit(check_written(arguments) if arguments.command == "written" else check_stream(arguments))


if __name__ == "__main__":
    main()
