import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("generated")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        committed = tomllib.load(handle)["power"]["sources"]
    with open(args.generated) as handle:
        # the generator writes the lines under [power] without the table header
        generated = tomllib.loads("[power]\n" + handle.read())["power"]["sources"]

    if not generated or not committed:
        sys.exit(f"{args.config}: no source points to compare")
    for net in sorted(set(committed) | set(generated)):
        if committed.get(net) != generated.get(net):
            sys.exit(f"{args.config}: {net} source points differ from {args.generated}")
    print(f"{args.config}: source points as generated ({', '.join(f'{net} {len(points)}' for net, points in sorted(committed.items()))})")


if __name__ == "__main__":
    main()
