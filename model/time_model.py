# Reference model run time

import argparse
import cProfile
import os
import pstats
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from imb_model import Model, figures, idle, sample  # noqa: E402


# full-scale samples with bursts every few hundred instants
def workload(edges, seed):
    generator = random.Random(seed)
    records = [(0, [idle(edge)] * 4) for edge in range(4)]
    for edge in range(4, edges):
        burst = (edge // 1200) % 3 == 1 and (edge // 8) % 16 == 0
        words = []
        for lane in range(4):
            level = 32767 if burst else generator.choice((2000, 9000, 24000))
            words.append(sample(edge, generator.randint(-level, level),
                                generator.randint(-level, level)))
        records.append((1, words))
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edges", type=int, default=50000)
    parser.add_argument("--profile", action="store_true")
    arguments = parser.parse_args()

    print("building %d edges of stimulus" % arguments.edges, flush=True)
    records = workload(arguments.edges, seed=1)
    model = Model()
    profiler = cProfile.Profile() if arguments.profile else None

    print("running the model", flush=True)
    start = time.perf_counter()
    if profiler:
        profiler.enable()
    outputs = [model.step(rst_n, words) for rst_n, words in records]
    if profiler:
        profiler.disable()
    elapsed = time.perf_counter() - start

    free = sum(1 for row in outputs for out in row if out.valid and out.mask != 0xFFFFFFFF)
    throughput, latency = figures(outputs, 2000, len(outputs))
    print("edges %d, seconds %.2f, edges per second %.0f" % (len(records), elapsed,
                                                            len(records) / elapsed))
    print("throughput_msps %.1f, latency_cycles %s, output words with free data %d"
          % (throughput, latency, free))
    if profiler:
        build = os.path.join(os.path.dirname(HERE), "build", "model")
        os.makedirs(build, exist_ok=True)
        path = os.path.join(build, "profile.txt")
        with open(path, "w") as handle:
            pstats.Stats(profiler, stream=handle).sort_stats("tottime").print_stats(20)
        print("profile written to %s" % path)


if __name__ == "__main__":
    main()
