#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_clip_compare.py
# Markers of two releases' DRC clips compared by rule
# ----------------------------------------------------------------------

# Run as: python3 scripts/drc_clip_compare.py --deck asap7.lydrc
#   --report FILE [--names "release 2.1" "release 2.0"] CLIP_DIR...
# Each CLIP_DIR is one window, written by scripts/drc_clip.py, and holds
# box.txt, the deck's reports after.lyrdb and before.lyrdb, and the run
# times after.seconds and before.seconds. A marker is its rule, its kind
# and its points. One that the after clip has and the before clip lacks,
# within the tolerance, is new and fails the check. The deck's comments,
# its commented-out outputs and its blocks under a flag that is false
# give the rules that it leaves out, and each report must list every
# other rule of the deck. Any file that is missing or cannot be read
# fails too.

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
KINDS = ("polygon", "edge-pair", "edge", "box")


class ReportError(Exception):
    pass


# Deck
def deck_text(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"the deck {path} cannot be read: {error}")
    text = root.findtext("text")
    if not text or ".output(" not in text:
        raise ReportError(f"the deck {path} holds no rule")
    with open(path) as handle:
        raw = handle.read()
    return text, raw[:raw.index("<text>")].count("\n")


def output_name(line):
    match = re.search(r"\.output\(\s*((?:\"[^\"]*\"\s*)+)[,)]", line)
    if not match:
        return None
    return "".join(re.findall(r"\"([^\"]*)\"", match.group(1)))


def read_deck(path):
    """Rules that the deck reports, and those that it leaves out with the reason."""
    flags = {}
    layers = {}
    reported = set()
    left_out = []
    stack = []
    text, offset = deck_text(path)
    for number, line in enumerate(text.splitlines(), offset + 1):
        stripped = line.strip()
        layer = re.match(r"(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", stripped)
        if layer:
            layers[int(layer.group(2))] = layer.group(1).upper()
        flag = re.match(r"([A-Z][A-Z_0-9]*)\s*=\s*(true|false)\b", stripped)
        if flag and not stack:
            flags[flag.group(1)] = flag.group(2) == "true"

        # Comments
        if stripped.startswith("#"):
            rule = re.match(r"#\s*rule\s+(\S+)\s+(.*)", stripped)
            if rule:
                left_out.append((rule.group(1), number, re.sub(r"\s+", " ", rule.group(2)).strip()))
            elif output_name(stripped):
                left_out.append((output_name(stripped), number, "its output line is commented out"))
            continue

        # Blocks, to find rules under a flag that is false
        opener = re.match(r"(if|unless)\s+([A-Z][A-Z_0-9]*)\s*$", stripped)
        if opener and opener.group(2) in flags:
            runs = flags[opener.group(2)] == (opener.group(1) == "if")
            stack.append((runs, f"{opener.group(1)} {opener.group(2)}, with {opener.group(2)} = "
                                f"{str(flags[opener.group(2)]).lower()}"))
        elif re.match(r"(if|unless|while|until|def|class|module|begin|case)\b", stripped) \
                or re.search(r"\bdo(\s*\|[^|]*\|)?\s*$", stripped):
            stack.append((True, None))
        elif stripped == "end":
            if not stack:
                raise ReportError(f"the deck {path} has an unmatched end on line {number}")
            stack.pop()

        name = output_name(stripped)
        if name is None:
            continue
        skipped = [reason for runs, reason in stack if not runs]
        if skipped:
            left_out.append((name, number, f"its block does not run ({skipped[0]})"))
        else:
            reported.add(name)
    if stack:
        raise ReportError(f"the deck {path} ends inside a block")
    return reported, left_out, layers


# Reports
def category_path(text):
    """A category reference as the report writes it, e.g. 'M2.S.1' or '  '."""
    parts = []
    position = 0
    text = text.strip()
    while position < len(text):
        if text[position] == "'":
            match = re.match(r"'((?:[^'\\]|\\.)*)'", text[position:])
            if not match:
                raise ReportError(f"category {text!r} cannot be parsed")
            parts.append(re.sub(r"\\(.)", r"\1", match.group(1)))
        else:
            match = re.match(r"[^.']+", text[position:])
            if not match:
                raise ReportError(f"category {text!r} cannot be parsed")
            parts.append(match.group(0))
        position += match.end()
        if position < len(text):
            if text[position] != ".":
                raise ReportError(f"category {text!r} cannot be parsed")
            position += 1
    return ".".join(parts)


def geometry(text):
    kind, separator, body = text.partition(":")
    kind = kind.strip()
    if not separator or kind not in KINDS:
        raise ReportError(f"value {text[:60]!r} is not a polygon, edge pair, edge or box")
    points = [(float(x), float(y)) for x, y in POINT.findall(body)]
    if len(points) < 2 or not re.fullmatch(r"[\s()\d.,;/|eE+-]*", body):
        raise ReportError(f"value {text[:60]!r} cannot be parsed")
    return kind, tuple(points)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except OSError:
        raise ReportError(f"{path} does not exist, so the deck wrote no report")
    except ElementTree.ParseError as error:
        raise ReportError(f"{path} cannot be parsed: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise ReportError(f"{path} is not a report database with categories and items")

    descriptions = {}
    for category in root.find("categories").iter("category"):
        descriptions[category.findtext("name", "")] = category.findtext("description", "")
    top = root.findtext("top-cell")

    markers = collections.defaultdict(list)
    for item in root.find("items"):
        name = category_path(item.findtext("category", ""))
        if name not in descriptions:
            raise ReportError(f"{path}: an item has category {name!r}, which the report does not list")
        if item.findtext("cell") != top:
            raise ReportError(f"{path}: an item lies in cell {item.findtext('cell')}, not in the top cell {top}")
        values = item.find("values")
        if values is None or len(values) == 0:
            raise ReportError(f"{path}: an item of {name!r} has no geometry")
        for value in values:
            try:
                markers[name].append(geometry(value.text or ""))
            except ReportError as error:
                raise ReportError(f"{path}: {error}")
    return descriptions, markers


def rule_label(name, description):
    """The rule that a category stands for, where the deck named it badly."""
    head = name.split(" : ")[0].strip()
    if not head:
        head = description.split(" : ")[0].strip()
    half = len(head) // 2
    if len(head) % 2 == 0 and head[:half] == head[half:]:
        head = head[:half]
    return head or repr(name)


# Comparison
def centre(points):
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def same_points(points, other, tolerance):
    def covered(first, second):
        return all(any(abs(a[0] - b[0]) <= tolerance and abs(a[1] - b[1]) <= tolerance for b in second)
                   for a in first)
    return len(points) == len(other) and covered(points, other) and covered(other, points)


def new_markers(after, before, tolerance):
    """Markers of after that no marker of before matches, one to one."""
    step = max(10 * tolerance, 0.01)

    def cell(points):
        x, y = centre(points)
        return round(x / step), round(y / step)

    buckets = collections.defaultdict(list)
    for index, (kind, points) in enumerate(before):
        buckets[(kind, cell(points))].append((points, index))
    used = set()
    unmatched = []
    for kind, points in after:
        column, row = cell(points)
        candidates = [entry for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                      for entry in buckets.get((kind, (column + dx, row + dy)), [])]
        for other, index in candidates:
            if index not in used and same_points(points, other, tolerance):
                used.add(index)
                break
        else:
            unmatched.append((kind, points))
    return unmatched


def read_box(folder):
    fields = {}
    try:
        with open(f"{folder}/box.txt") as handle:
            for line in handle:
                key, *values = line.split()
                fields[key] = values
    except OSError:
        raise ReportError(f"{folder}/box.txt does not exist")
    if "window" not in fields or "clip" not in fields or "shapes" not in fields:
        raise ReportError(f"{folder}/box.txt holds no window, clip or shapes line")
    if "added" not in fields or "removed" not in fields:
        raise ReportError(f"{folder}/box.txt holds no added or removed line")
    window = fields["window"][0]
    boxes = [tuple(float(value) for value in fields[key][-4:]) for key in ("window", "clip")]
    shapes = [int(value) for value in fields["shapes"]]
    if min(shapes) == 0:
        raise ReportError(f"{folder}: a clip holds no shape")
    changes = [[(int(layer), int(count)) for layer, count in (entry.split(":") for entry in fields[key])]
               for key in ("added", "removed")]
    return window, boxes[0], boxes[1], shapes, changes


def changes_text(changes, layers):
    return ", ".join(f"{count} on {layers.get(layer, layer)}" for layer, count in changes) or "none"


def read_seconds(path):
    try:
        with open(path) as handle:
            return float(handle.read().split()[0])
    except (OSError, IndexError, ValueError):
        raise ReportError(f"{path} holds no run time")


def box_text(box):
    return f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})"


def place(points, window, clip):
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    x, y = centre(points)
    if min(xs) <= clip[0] + 0.05 or max(xs) >= clip[2] - 0.05 or min(ys) <= clip[1] + 0.05 or max(ys) >= clip[3] - 0.05:
        where = "on the clip's edge"
    elif window[0] <= x <= window[2] and window[1] <= y <= window[3]:
        where = "in the window"
    else:
        where = "in the margin"
    return f"({x:.3f}, {y:.3f}) {where}"


def compare(arguments):
    reported, left_out, layers = read_deck(arguments.deck)
    after_name, before_name = arguments.names
    lines = []
    verdicts = []
    renamed = {}
    total_new = 0
    stock = collections.defaultdict(dict)

    for folder in arguments.clips:
        window, window_box, clip_box, shapes, changes = read_box(folder)
        after_descriptions, after = read_report(f"{folder}/after.lyrdb")
        before_descriptions, before = read_report(f"{folder}/before.lyrdb")
        seconds = [read_seconds(f"{folder}/after.seconds"), read_seconds(f"{folder}/before.seconds")]
        for path, descriptions in ((f"{folder}/after.lyrdb", after_descriptions),
                                   (f"{folder}/before.lyrdb", before_descriptions)):
            missing = sorted(reported - set(descriptions))
            if missing:
                raise ReportError(f"{path} lacks {len(missing)} of the deck's rules ({', '.join(missing[:3])}), "
                                  f"so the deck did not run to its end")

        # Counts by rule
        rows = []
        window_new = []
        for name in sorted(set(after) | set(before), key=lambda key: rule_label(key, after_descriptions.get(key, ""))):
            label = rule_label(name, after_descriptions.get(name, before_descriptions.get(name, "")))
            if label != name:
                renamed[name] = label
            new = new_markers(after.get(name, []), before.get(name, []), arguments.tolerance)
            rows.append((label, len(after.get(name, [])), len(before.get(name, [])), len(new)))
            window_new += [(label, kind, points) for kind, points in new]
            if after.get(name) and before.get(name):
                stock[label][window] = (len(after[name]), len(before[name]))
        total_new += len(window_new)
        verdicts.append(f"{window}: {len(window_new)}")

        lines.append(f"Window {window}, box {box_text(window_box)} um, clip {box_text(clip_box)} um")
        lines.append(f"  Clip shapes {shapes[0]} in {after_name}, {shapes[1]} in {before_name}; deck runs "
                     f"{seconds[0]:.0f} s and {seconds[1]:.0f} s")
        lines.append(f"  Shapes only in {after_name}: {changes_text(changes[0], layers)}; "
                     f"only in {before_name}: {changes_text(changes[1], layers)}")
        if not changes[0] and not changes[1]:
            lines.append("  The two clips hold the same shapes, so no marker can differ between them")
        widths = [max(len(after_name), 11), max(len(before_name), 11)]
        lines.append(f"  {'Rule':24s} {after_name:>{widths[0]}s} {before_name:>{widths[1]}s} {'New':>6s}")
        for label, after_count, before_count, new_count in rows:
            lines.append(f"  {label:24s} {after_count:{widths[0]}d} {before_count:{widths[1]}d} {new_count:6d}")
        lines.append(f"  {len(window_new)} new markers in {after_name}")
        for label, kind, points in window_new:
            lines.append(f"  NEW  {window}  {label}  {kind} at {place(points, window_box, clip_box)}")
        lines.append("")

    # Rules that both clips break
    lines.append(f"Rules broken in both clips of a window, the deck's stock markers ({after_name} / {before_name}):")
    for label in sorted(stock):
        lines.append(f"  {label:24s} " + "  ".join(f"{window}: {counts[0]} / {counts[1]}"
                                                  for window, counts in sorted(stock[label].items())))
    if renamed:
        lines.append("")
        lines.append("Categories whose name the deck writes badly, listed under their rule:")
        for name, label in sorted(renamed.items(), key=lambda item: item[1]):
            lines.append(f"  {name[:60]!r} as {label}")
    lines.append("")
    reasons = collections.OrderedDict()
    for name, number, reason in left_out:
        reasons.setdefault(name, []).append(f"line {number}: {reason}")
    lines.append(f"Rules that the deck does not report, or reports in part ({len(reasons)}, from its own lines):")
    for name, notes in reasons.items():
        part = "; the deck reports the rest of it" if name in reported else ""
        lines.append(f"  {name}: {'; '.join(notes)}{part}")

    verdict = "FAIL" if total_new else "PASS"
    summary = (f"{verdict}  drc_clips  {total_new} new markers of {after_name} against {before_name} in "
               f"{len(arguments.clips)} clip{'s' if len(arguments.clips) > 1 else ''} ({', '.join(verdicts)}); own check on clips, not the sign-off's drc")
    with open(arguments.report, "w") as out:
        out.write(f"# Generated by scripts/drc_clip_compare.py from {' '.join(arguments.clips)}\n")
        out.write(f"Own DRC of clips, not the sign-off's drc. The deck {arguments.deck} ran unchanged on a clip "
                  f"of {after_name} and the same clip of {before_name} around each window, and the markers are "
                  f"compared by rule within {arguments.tolerance * 1000:.1f} nm.\n\n")
        out.write("\n".join(lines) + "\n\n" + summary + "\n")
    for line in lines:
        if line.startswith("  NEW  "):
            print(line.strip())
    print(summary)
    return 1 if total_new else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--names", nargs=2, default=["release 2.1", "release 2.0"])
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    parser.add_argument("clips", nargs="+")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except ReportError as error:
        print(f"FAIL  drc_clips  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
