#!/usr/bin/env python3
# Sources of a refusal run, and the verdict of its measured rate against live groups over tracker entries
import argparse
import json
import math
import os
import re
import shutil
import sys

ENTRIES_PER_BANK = 128
GROUP_INDICES = 512
FIELDS = ("banks", "entries", "streams", "seed", "cycles", "offered", "refused", "rate", "live_mean")
LINE = re.compile(r"^REFUSAL " + " ".join(r"%s (\S+)" % name for name in FIELDS) + r"\s*$")


def fail(message):
    print("FAIL: %s" % message)
    sys.exit(1)


def sources(args):
    try:
        design = json.load(open(args.design))
    except (OSError, ValueError) as error:
        fail("refusal: no design file %s (%s)" % (args.design, error))
    rtl = os.path.join(args.out, "rtl")
    os.makedirs(rtl, exist_ok=True)
    copies = []
    for path in design["files"]:
        if not os.path.isfile(path):
            fail("refusal: %s of %s is missing" % (path, args.design))
        copy = os.path.join(rtl, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
    shutil.copyfile(args.design, os.path.join(args.out, "design.json"))
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("\n".join(args.models + copies + [args.bench]) + "\n")


def parse(log):
    if not os.path.isfile(log):
        fail("refusal: no simulation log %s" % log)
    lines = open(log, errors="replace").read().splitlines()
    results = [line for line in lines if line.startswith("REFUSAL banks")]
    if len(results) != 1:
        fail("refusal: %d result lines in %s, 1 expected" % (len(results), log))
    match = LINE.match(results[0])
    if not match:
        fail("refusal: result line not understood: %s" % results[0])
    try:
        values = {name: (float if name in ("rate", "live_mean") else int)(text)
                  for name, text in zip(FIELDS, match.groups())}
    except ValueError:
        fail("refusal: result line not understood: %s" % results[0])
    if "REFUSAL PASS" not in lines:
        verdict = next((line for line in lines if line.startswith("REFUSAL FAIL")), "no verdict line")
        errors = [line for line in lines if line.startswith("ERROR")][:3]
        fail("refusal: the bench did not pass (%s)" % "; ".join([verdict] + errors))
    return values


def check(args):
    run = parse(args.log)
    banks, offered, refused = run["banks"], run["offered"], run["refused"]
    if banks != args.banks:
        fail("refusal: the run has %d tracker banks, %d expected" % (banks, args.banks))
    entries = ENTRIES_PER_BANK * args.banks
    if run["entries"] != entries:
        fail("refusal: the run reports %d entries, %d expected" % (run["entries"], entries))
    if offered < 1000:
        fail("refusal: only %d groups offered in the window" % offered)

    # Offers are one Bernoulli draw a cycle.
    offer_rate = offered / run["cycles"]
    offer_sigma = math.sqrt(args.offer_rate * (1 - args.offer_rate) / run["cycles"])
    if abs(offer_rate - args.offer_rate) > 5 * offer_sigma:
        fail("refusal: %.4f groups offered a cycle, %.4f asked for" % (offer_rate, args.offer_rate))

    # Live groups by Little's law, from the groups that opened
    measured = refused / offered
    little = offer_rate * (1 - measured) * args.lifetime
    if abs(run["live_mean"] / little - 1) > args.live_tolerance:
        fail("refusal: %.2f groups live on average, %.2f expected from the offers and their lifetime"
             % (run["live_mean"], little))

    # Estimate and band
    estimate = run["live_mean"] / entries
    sigma = math.sqrt(estimate * (1 - estimate) / offered)
    low, high = estimate - args.sigmas * sigma, estimate + args.sigmas * sigma
    # Groups of the new group's own stream lie on other entries, so they cannot refuse it.
    groups = entries // GROUP_INDICES
    own = run["live_mean"] / run["streams"]
    other_streams = (run["live_mean"] / groups - own) / (GROUP_INDICES - own)
    result = {
        "banks": banks, "entries": entries, "streams": run["streams"], "seed": run["seed"],
        "cycles": run["cycles"], "offered": offered, "refused": refused, "rate": measured,
        "live_mean": run["live_mean"], "estimate": estimate, "sigma": sigma, "sigmas": args.sigmas,
        "low": low, "high": high, "deviation_sigmas": (measured - estimate) / sigma,
        "estimate_other_streams": other_streams, "offer_rate": offer_rate,
    }
    if args.out:
        with open(args.out, "w") as record:
            json.dump(result, record, indent=2)
    verdict = "PASS" if low <= measured <= high else "FAIL"
    print("%s: %d banks, %d of %d new groups refused, %.2f%% against %.2f%% (%.2f live over %d entries), "
          "band %.2f%% to %.2f%% (%g sigma), %+.2f sigma"
          % (verdict, banks, refused, offered, 100 * measured, 100 * estimate, run["live_mean"], entries,
             100 * low, 100 * high, args.sigmas, result["deviation_sigmas"]))
    print("  %.2f%% with the new group's own stream left out" % (100 * other_streams))
    if verdict == "FAIL":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    source = commands.add_parser("sources")
    source.add_argument("design")
    source.add_argument("--out", required=True)
    source.add_argument("--models", nargs="*", default=[])
    source.add_argument("--bench", required=True)
    verdict = commands.add_parser("check")
    verdict.add_argument("log")
    verdict.add_argument("--banks", type=int, required=True)
    verdict.add_argument("--sigmas", type=float, default=3.0)
    verdict.add_argument("--offer-rate", type=float, required=True)
    verdict.add_argument("--lifetime", type=float, required=True)
    verdict.add_argument("--live-tolerance", type=float, default=0.05)
    verdict.add_argument("--out")
    args = parser.parse_args()
    if args.command == "sources":
        sources(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
