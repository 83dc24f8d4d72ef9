import argparse
import json
import sys

# the total is counted from the bumps to the cells, the top's share on its grid and the tile's from its landing points
TOTAL_PCT = 3.0
TILE_SHARE_PCT = 0.8
TOP_SHARE_PCT = 2.2


def drop_of(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL read: {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "ir_drop_pct" not in figures:
        raise SystemExit(f"FAIL read: {path} has no ir_drop_pct figure, so its drop analysis did not run")
    try:
        return report.get("name", "?"), float(figures["ir_drop_pct"])
    except (TypeError, ValueError):
        raise SystemExit(f"FAIL read: {path}: ir_drop_pct is {figures['ir_drop_pct']!r}")


def main():
    parser = argparse.ArgumentParser(description="Static drop of both levels against the total share.")
    parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    tile_name, tile = drop_of(arguments.tile)
    top_name, top = drop_of(arguments.top)
    total = tile + top
    verdicts = []
    for label, figure, share in (("tile", tile, TILE_SHARE_PCT), ("top", top, TOP_SHARE_PCT)):
        verdict = "PASS" if figure <= share else "FAIL"
        verdicts.append(verdict)
        print(f"{verdict} drop/{label}: {figure:.3f}% (at most {share}%)")
    verdict = "PASS" if total <= TOTAL_PCT else "FAIL"
    verdicts.append(verdict)
    print(f"{verdict} drop/total: {tile:.3f}% in {tile_name} and {top:.3f}% in {top_name}, "
          f"{total:.3f}% in all (at most {TOTAL_PCT}%)")
    return 0 if all(verdict == "PASS" for verdict in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
