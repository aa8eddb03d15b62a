# Half-bit read stimulus

import argparse
import os
import sys

import numpy as np

CTRL_READ_LOOP = 0x09
CONFIG_WORDS = 32
RESET_NOMINAL_STEP = 0x10000
RESET_LOOP_GAINS = 0x5D
RESET_LMS_STEP = 0x3
BITS_PER_LINE = 64


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="source copy whose model/ draws the channel")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--samples", type=int, required=True)
    parser.add_argument("--offset", type=float, required=True, help="time of sample 0 in bits")
    parser.add_argument("--noise", type=float, required=True, help="noise in ADC LSB rms")
    args = parser.parse_args()
    if args.samples % 2:
        sys.exit("Stimulus: the sample count must be even, one pair per adc_clk cycle")

    sys.path.insert(0, args.model)
    from model.channel import Channel, random_nrz

    # Draw the written bits, then the ADC samples of them
    rng = np.random.default_rng(args.seed)
    bits = random_nrz(args.samples + 64, rng)
    channel = Channel(ratio=1.0, offset=args.offset, noise=args.noise)
    samples = channel.sample(bits, args.samples, rng)

    # Write the registers, the pairs and the written bits
    os.makedirs(args.out, exist_ok=True)
    config = [0] * CONFIG_WORDS
    config[0] = CTRL_READ_LOOP
    config[1] = RESET_NOMINAL_STEP
    config[2] = RESET_LOOP_GAINS
    config[3] = RESET_LMS_STEP
    config[4] = args.samples // 2
    with open(os.path.join(args.out, "config.hex"), "w") as handle:
        handle.writelines("%08x\n" % word for word in config)
    codes = samples & 0xFF
    with open(os.path.join(args.out, "adc.hex"), "w") as handle:
        handle.writelines("%04x\n" % (codes[2 * i] | codes[2 * i + 1] << 8) for i in range(args.samples // 2))
    text = "".join(str(int(bit)) for bit in bits)
    with open(os.path.join(args.out, "bits.txt"), "w") as handle:
        handle.writelines(text[start:start + BITS_PER_LINE] + "\n" for start in range(0, len(text), BITS_PER_LINE))

    print("Stimulus: seed %d, %d samples, sample 0 at %.2f bits, noise %.1f LSB rms, %d written bits, in %s"
          % (args.seed, args.samples, args.offset, args.noise, len(bits), args.out))


if __name__ == "__main__":
    main()
