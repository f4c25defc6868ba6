"""Print one figure of a sign-off run's report.json: report_figure.py REPORT NAME.

Fails when the report or the figure is missing, or the figure is no number.
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: report_figure.py REPORT NAME")
    path, name = sys.argv[1:]
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"report_figure: cannot read the figures of {path}: {error}")
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        sys.exit(f"report_figure: {path} has no figure {name}")
    print(value)


if __name__ == "__main__":
    main()
