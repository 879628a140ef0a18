#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model.frames import channel_frames, message, words  # noqa: E402

CHANNELS = (3, 17, 40, 63)
LENGTHS = (16, 24, 40, 64)


def word_hex(word):
    value = word.valid << 70 | word.sof << 69 | word.eof << 68 | word.bytes << 65 | word.err << 64 | word.data
    return f"{value:018x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--words", type=int, default=1500)
    parser.add_argument("--depth", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    generator = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for port in range(2):
        lanes = ([], [None] * 3)
        numbers = {channel: 1000 * (port + 1) + channel for channel in CHANNELS}
        while len(lanes[0]) < args.words:
            channel = generator.choice(CHANNELS)
            bodies = [message(generator.choice(LENGTHS), generator.randrange(256), seed=generator.randrange(1000))
                      for _ in range(generator.randint(1, 5))]
            frames = channel_frames(channel, numbers[channel], bodies, payload_limit=2000)
            numbers[channel] += len(bodies)
            for frame in frames:
                # line B trails line A by a few words and now and then loses a frame
                gap = generator.randint(2, 6)
                lost = generator.random() < 0.1
                for line, lane in enumerate(lanes):
                    lane += [None] * gap
                    if not (line and lost):
                        lane += words(frame)
                    else:
                        lane += [None] * len(words(frame))
        for line, lane in enumerate(lanes):
            if len(lane) > args.depth:
                print(f"lane {2 * port + line} needs {len(lane)} words, more than the model's {args.depth}")
                return 1
            with open(out / f"lane{2 * port + line}.hex", "w") as file:
                for word in lane + [None] * (args.depth - len(lane)):
                    file.write((word_hex(word) if word else "0" * 18) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
