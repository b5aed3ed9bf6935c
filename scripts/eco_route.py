#!/usr/bin/env python3
"""Route only the changed nets of an ECO on a routed DEF, and splice their wiring in.

The router, run incrementally on a routed database, rips up and moves neighbours and the
clock trunks. This script takes them out of its reach instead:

  split   DEF of the whole design + list of changed nets -> scratch DEF, in which every net
          that is not listed is a special net whose shapes are its exact routed shapes
          (regular wire segments, with their default or explicit extensions, become
          rectangles; vias stay vias; RECT patches become rectangles), so that the router
          sees fixed obstacles. The listed nets stay regular nets, without wiring. The
          non-default rules of the held nets go to SCRATCH.ndr (net rule per line), for
          flow/top/eco_route.tcl to put back, so that their spacing still counts.
  splice  original DEF + list + routed scratch DEF -> DEF in which only the listed nets'
          statements are replaced by those of the routed scratch DEF; every other byte is
          the original's. Fails if a listed net has no wiring, if the routed scratch holds
          a regular net that is not listed, or if a held net's shapes in the routed scratch
          differ from its shapes in the original.
  compare DEF A + DEF B [+ list] -> counts the nets whose statement text and whose shapes
          differ outside the list, and whether everything outside the NETS statements is
          byte-identical. Exit 1 if anything outside the list differs.
  strip   DEF + list -> DEF with the listed nets' wiring removed (a test input).
  occupied  DEF -> for each row, the stretches where regular nets' wiring on a layer (M2)
          lies over the row's inner tracks, for the ECO's placement to keep new cells off.
  clock-nets  DEF -> the names of its regular nets marked USE CLOCK, which the ECO's routing
          does not route again for a violation unless no other held net lies near it
          (mk/eco.mk), so that clock arrivals stay as they are.

Usage:
  eco_route.py split  --def IN.def --nets NETS.txt --out SCRATCH.def [--lef TECH.lef]
  eco_route.py splice --def IN.def --nets NETS.txt --routed ROUTED.def --out OUT.def [--lef TECH.lef]
  eco_route.py compare A.def B.def [--nets NETS.txt] [--lef TECH.lef] [--list FILE]
  eco_route.py strip  --def IN.def --nets NETS.txt --out OUT.def
  eco_route.py clock-nets --def IN.def --out NETS.txt
  eco_route.py occupied --def IN.def --out STRETCHES.txt [--layer M2] [--spacing-um 0.018]

Python 3, standard library only. The tech LEF gives the default widths and wire extensions
(default: $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef).
"""
import argparse
import bisect
import os
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# Net options that a special net may carry as they are.
SNET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "FIXEDBUMP"}


def fail(msg):
    sys.stderr.write("eco_route: FAIL " + msg + "\n")
    sys.exit(1)


def note(msg):
    sys.stdout.write("eco_route: " + msg + "\n")
    sys.stdout.flush()


# --------------------------------------------------------------------------------------
# Technology: default widths, wire extensions and via layers
# --------------------------------------------------------------------------------------
class Tech:
    def __init__(self, lef_path, dbu):
        self.width = {}      # routing layer -> default width (dbu)
        self.wireext = {}    # routing layer -> WIREEXTENSION (dbu), if given
        self.order = {}      # layer -> index in the LEF (for via bottom/top)
        self.via_layers = {} # via name -> (bottom routing layer, top routing layer)
        self.ndr = {}        # rule -> {layer: (width, wireext or None)}
        self.via_rects = {}  # via name -> {layer: [(x1, y1, x2, y2)]} (dbu), where the LEF or DEF draws them
        self._read_lef(lef_path, dbu)

    def _read_lef(self, path, dbu):
        text = open(path).read()
        text = re.sub(r"#[^\n]*", "", text)
        layer = None
        ltype = None
        idx = 0
        via = None
        via_layers = []
        for line in text.splitlines():
            t = line.split()
            if not t:
                continue
            if via is None and t[0] == "LAYER" and len(t) == 2 and layer is None:
                layer, ltype = t[1], None
                self.order[layer] = idx
                idx += 1
                continue
            if layer is not None:
                if t[0] == "END" and len(t) > 1 and t[1] == layer:
                    layer = None
                elif t[0] == "TYPE":
                    ltype = t[1]
                elif t[0] == "WIDTH" and ltype == "ROUTING" and layer not in self.width:
                    self.width[layer] = int(round(float(t[1]) * dbu))
                elif t[0] == "WIREEXTENSION" and ltype == "ROUTING":
                    self.wireext[layer] = int(round(float(t[1]) * dbu))
                continue
            if t[0] == "VIA" and len(t) >= 2:
                via, via_layers = t[1], []
                continue
            if via is not None:
                if t[0] == "END" and len(t) > 1 and t[1] == via:
                    self._set_via(via, via_layers)
                    via = None
                elif t[0] == "LAYER":
                    via_layers.append(t[1])
                elif t[0] == "RECT" and via_layers:
                    box = tuple(int(round(float(v) * dbu)) for v in t[1:5])
                    self.via_rects.setdefault(via, {}).setdefault(via_layers[-1], []).append(box)

    def _set_via(self, name, layers):
        routing = [l for l in layers if l in self.width]
        if len(routing) == 2:
            routing.sort(key=lambda l: self.order.get(l, 0))
            self.via_layers[name] = (routing[0], routing[1])

    def read_def_header(self, text):
        """VIAS and NONDEFAULTRULES of the DEF."""
        m = re.search(r"\nVIAS \d+ ;\n(.*?)\nEND VIAS", text, re.S)
        if m:
            for stmt in m.group(1).split(";"):
                t = stmt.split()
                if len(t) < 2 or t[0] != "-":
                    continue
                name = t[1]
                layers = []
                if "LAYERS" in t:
                    i = t.index("LAYERS")
                    layers = t[i + 1:i + 4]
                else:
                    layers = [t[i + 1] for i, x in enumerate(t) if x == "RECT" or x == "POLYGON"]
                    for i, x in enumerate(t):
                        if x == "RECT" and t[i + 2] == "(" and t[i + 6] == "(":
                            box = (int(t[i + 3]), int(t[i + 4]), int(t[i + 7]), int(t[i + 8]))
                            self.via_rects.setdefault(name, {}).setdefault(t[i + 1], []).append(box)
                self._set_via(name, list(dict.fromkeys(layers)))
        m = re.search(r"\nNONDEFAULTRULES \d+ ;\n(.*?)\nEND NONDEFAULTRULES", text, re.S)
        if m:
            for stmt in re.split(r"\n\s*;\s*(?=\n|$)", m.group(1)):
                t = stmt.split()
                if len(t) < 2 or t[0] != "-":
                    continue
                rule = self.ndr.setdefault(t[1], {})
                i = 2
                while i < len(t):
                    if t[i] == "+" and t[i + 1] == "LAYER":
                        lay = t[i + 2]
                        w, ext = None, None
                        j = i + 3
                        while j < len(t) and t[j] != "+":
                            if t[j] == "WIDTH":
                                w = int(t[j + 1])
                            elif t[j] == "WIREEXT":
                                ext = int(t[j + 1])
                            j += 1
                        rule[lay] = (w, ext)
                        i = j
                    else:
                        i += 1


# --------------------------------------------------------------------------------------
# DEF reading
# --------------------------------------------------------------------------------------
class Def:
    """The file as bytes, with the span of every statement of NETS and SPECIALNETS."""

    def __init__(self, path):
        self.path = path
        with open(path, "rb") as f:
            self.data = f.read()
        d = self.data
        self.nets_hdr = self._find_line(b"NETS ", anchor_end=False)
        self.nets_end = self._find_line(b"END NETS")
        self.snets_hdr = self._find_line(b"SPECIALNETS ")
        self.snets_end = self._find_line(b"END SPECIALNETS")
        self.dbu = int(re.search(rb"\nUNITS DISTANCE MICRONS (\d+)", d).group(1))
        # statement spans
        nets_body = d.index(b"\n", self.nets_hdr) + 1
        self.nets = self._statements(nets_body, self.nets_end)
        snets_body = d.index(b"\n", self.snets_hdr) + 1
        self.snets = self._statements(snets_body, self.snets_end)
        self.nets_declared = int(d[self.nets_hdr:d.index(b"\n", self.nets_hdr)].split()[1])
        self.order_nets = [n for _, n in sorted((s, n) for n, (s, e) in self.nets.items())]
        if self.nets_declared != len(self.nets):
            fail("%s: NETS says %d, %d statements found" % (path, self.nets_declared, len(self.nets)))

    def _find_line(self, prefix, anchor_end=False):
        d = self.data
        pos = d.find(b"\n" + prefix)
        while pos >= 0:
            # exact section keyword: "NETS 123 ;" or "END NETS"
            line_end = d.index(b"\n", pos + 1)
            line = d[pos + 1:line_end]
            if prefix == b"NETS " and not re.match(rb"NETS \d+ ;", line):
                pos = d.find(b"\n" + prefix, pos + 1)
                continue
            return pos + 1
        fail("%s: no %r line" % (self.path, prefix))

    def _statements(self, start, end):
        """(name, start, end) of every '- name ... ;' statement between start and end."""
        d = self.data
        out = {}
        pos = start
        cur = None
        while pos < end:
            nl = d.index(b"\n", pos)
            line = d[pos:nl]
            s = line.strip()
            if cur is None:
                if not s:
                    pos = nl + 1
                    continue
                if not s.startswith(b"- "):
                    fail("%s: unexpected line at byte %d: %r" % (self.path, pos, line[:80]))
                cur = pos
            if s.endswith(b";") and not s.endswith(b"\\;"):
                name = d[cur:nl].split(None, 2)[1].decode()
                if name in out:
                    fail("%s: net %s twice" % (self.path, name))
                out[name] = (cur, nl + 1)
                cur = None
            pos = nl + 1
        if cur is not None:
            fail("%s: unterminated statement at byte %d" % (self.path, cur))
        return out

    def text(self, span):
        return self.data[span[0]:span[1]].decode()


def tokens_of(stmt):
    """Tokens of a net statement; parentheses are always tokens of their own."""
    return stmt.replace("(", " ( ").replace(")", " ) ").split()


def split_statement(toks):
    """-> name, connection tokens, options [(kw, [values])], wiring tokens (from 'ROUTED' ...),
    for a regular net statement."""
    assert toks[0] == "-" and toks[-1] == ";"
    name = toks[1]
    i = 2
    n = len(toks) - 1
    conns = []
    while i < n and toks[i] == "(":
        j = toks.index(")", i)
        conns.append(tuple(toks[i + 1:j]))
        i = j + 1
    options = []
    wiring = []
    while i < n:
        if toks[i] != "+":
            fail("net %s: unexpected token %r" % (name, toks[i]))
        kw = toks[i + 1]
        if kw in ROUTE_STARTS:
            # wiring runs to the next '+ KEYWORD' that is not a wiring start
            j = i
            while j < n:
                if toks[j] == "+" and j + 1 < n and toks[j + 1] not in ROUTE_STARTS and toks[j + 1] != "SHAPE":
                    break
                j += 1
            wiring.extend(toks[i:j])
            i = j
            continue
        j = i + 2
        while j < n and toks[j] != "+":
            j += 1
        options.append((kw, toks[i + 2:j]))
        i = j
    return name, conns, options, wiring


# --------------------------------------------------------------------------------------
# Geometry of regular and special wiring
# --------------------------------------------------------------------------------------
def regular_shapes(name, wiring, ndr_name, tech):
    """Shapes of a regular net's wiring: [('R', layer, x1, y1, x2, y2, mask)] and
    [('V', via, x, y, mask)]."""
    rule = tech.ndr.get(ndr_name, {}) if ndr_name else {}
    if ndr_name and ndr_name not in tech.ndr:
        fail("net %s: non-default rule %s is not in the DEF" % (name, ndr_name))
    shapes = []
    toks = wiring
    n = len(toks)
    i = 0

    def width_ext(layer, taper, taperrule):
        if layer not in tech.width:
            fail("net %s: layer %s is not a routing layer of the LEF" % (name, layer))
        w = tech.width[layer]
        ext = tech.wireext.get(layer)
        use = None
        if taperrule:
            use = tech.ndr.get(taperrule, {}).get(layer)
        elif not taper:
            use = rule.get(layer)
        if use:
            # a rule's width; its WIREEXT, else half of its width
            if use[0] is not None:
                w = use[0]
            ext = use[1]
        if ext is None:
            if w % 2:
                fail("net %s: odd width %d on %s" % (name, w, layer))
            ext = w // 2
        return w, ext

    while i < n:
        t = toks[i]
        if t == "+" and toks[i + 1] in ROUTE_STARTS:
            if toks[i + 1] == "NOSHIELD":
                fail("net %s: NOSHIELD wiring is not handled" % name)
            i += 2
        elif t == "NEW":
            i += 1
        else:
            fail("net %s: unexpected wiring token %r" % (name, t))
        layer = toks[i]
        i += 1
        taper, taperrule = False, None
        while i < n and toks[i] in ("TAPER", "TAPERRULE", "STYLE"):
            if toks[i] == "TAPER":
                taper = True
                i += 1
            elif toks[i] == "TAPERRULE":
                taperrule = toks[i + 1]
                i += 2
            else:
                fail("net %s: STYLE in regular wiring is not handled" % name)
        w, dext = width_ext(layer, taper, taperrule)
        prev = None      # (x, y, ext)
        mask = 0
        virtual = False
        while i < n and toks[i] not in ("NEW", "+"):
            t = toks[i]
            if t == "MASK":
                mask = toks[i + 1]
                i += 2
                continue
            if t == "VIRTUAL":
                virtual = True
                i += 1
                continue
            if t == "(":
                j = toks.index(")", i)
                vals = toks[i + 1:j]
                i = j + 1
                x = prev[0] if vals[0] == "*" else int(vals[0])
                y = prev[1] if vals[1] == "*" else int(vals[1])
                ext = int(vals[2]) if len(vals) > 2 else None
                pt = (x, y, ext)
                if prev is not None and not virtual:
                    x1, y1, e1 = prev
                    x2, y2, e2 = pt
                    e1 = dext if e1 is None else e1
                    e2 = dext if e2 is None else e2
                    hw = w // 2
                    if y1 == y2:
                        if x1 > x2:
                            x1, x2, e1, e2 = x2, x1, e2, e1
                        shapes.append(("R", layer, x1 - e1, y1 - hw, x2 + e2, y1 + hw, mask))
                    elif x1 == x2:
                        if y1 > y2:
                            y1, y2, e1, e2 = y2, y1, e2, e1
                        shapes.append(("R", layer, x1 - hw, y1 - e1, x1 + hw, y2 + e2, mask))
                    else:
                        fail("net %s: diagonal wire" % name)
                prev = pt
                virtual = False
                mask = 0
                continue
            if t == "RECT":
                j = toks.index(")", i)
                dx1, dy1, dx2, dy2 = (int(v) for v in toks[i + 2:j])
                x, y = prev[0], prev[1]
                shapes.append(("R", layer, x + dx1, y + dy1, x + dx2, y + dy2, mask))
                mask = 0
                i = j + 1
                continue
            # a via
            via = t
            i += 1
            if i < n and toks[i] in ORIENTS:
                if toks[i] != "N":
                    fail("net %s: rotated via %s %s is not handled" % (name, via, toks[i]))
                i += 1
            if prev is None:
                fail("net %s: via %s without a point" % (name, via))
            shapes.append(("V", via, prev[0], prev[1], mask))
            mask = 0
            if via not in tech.via_layers:
                fail("net %s: via %s: layers unknown" % (name, via))
            bot, top = tech.via_layers[via]
            layer = top if layer == bot else bot
            w, dext = width_ext(layer, taper, taperrule)
            prev = (prev[0], prev[1], None)
        # single point with nothing else: no shape
    return shapes


def special_shapes(name, wiring_and_rects, tech):
    """Shapes of a special net's wiring (as write_def writes it): no extension at the ends
    unless one is given."""
    toks = wiring_and_rects
    n = len(toks)
    i = 0
    shapes = []
    while i < n:
        t = toks[i]
        if t == "+" and toks[i + 1] == "RECT":
            # '+ RECT layer [+ MASK m] ( x1 y1 ) ( x2 y2 )': special_rects reads these
            j = toks.index(")", i)
            i = toks.index(")", j + 1) + 1
            continue
        if t == "+" and toks[i + 1] in ROUTE_STARTS or t == "NEW":
            i += 2 if t == "+" else 1
            layer = toks[i]
            w = int(toks[i + 1])
            i += 2
            mask = 0
            while i < n and toks[i] == "+" and toks[i + 1] in ("SHAPE", "STYLE", "MASK"):
                if toks[i + 1] == "STYLE":
                    fail("net %s: special STYLE is not handled" % name)
                if toks[i + 1] == "MASK":
                    mask = toks[i + 2]
                i += 3
            prev = None
            while i < n and toks[i] not in ("NEW", "+", ";"):
                t = toks[i]
                if t == "MASK":
                    mask = toks[i + 1]
                    i += 2
                    continue
                if t == "(":
                    j = toks.index(")", i)
                    vals = toks[i + 1:j]
                    i = j + 1
                    x = prev[0] if vals[0] == "*" else int(vals[0])
                    y = prev[1] if vals[1] == "*" else int(vals[1])
                    ext = int(vals[2]) if len(vals) > 2 else 0
                    pt = (x, y, ext)
                    if prev is not None:
                        x1, y1, e1 = prev
                        x2, y2, e2 = pt
                        hw = w // 2
                        if y1 == y2 and x1 != x2:
                            if x1 > x2:
                                x1, x2, e1, e2 = x2, x1, e2, e1
                            shapes.append(("R", layer, x1 - e1, y1 - hw, x2 + e2, y1 + hw, mask))
                        elif x1 == x2 and y1 != y2:
                            if y1 > y2:
                                y1, y2, e1, e2 = y2, y1, e2, e1
                            shapes.append(("R", layer, x1 - hw, y1 - e1, x1 + hw, y2 + e2, mask))
                        elif x1 != x2:
                            fail("net %s: diagonal special wire" % name)
                    prev = pt
                    continue
                if t == "DO":
                    fail("net %s: via arrays in special wiring are not handled" % name)
                via = t
                i += 1
                if i < n and toks[i] in ORIENTS:
                    i += 1
                shapes.append(("V", via, prev[0], prev[1], mask))
                mask = 0
            continue
        if t == "+":
            # another option (+ USE etc.) - skip its values
            i += 2
            while i < n and toks[i] not in ("+", ";"):
                i += 1
            continue
        if t == ";":
            break
        fail("net %s: unexpected special wiring token %r" % (name, t))
    return shapes


def special_rects(toks):
    """'+ RECT layer [+ MASK m] ( x1 y1 ) ( x2 y2 )' entries of a special net."""
    out = []
    n = len(toks)
    for i in range(n - 1):
        if toks[i] == "+" and toks[i + 1] == "RECT":
            layer = toks[i + 2]
            j = i + 3
            mask = 0
            if toks[j] == "+" and toks[j + 1] == "MASK":
                mask = toks[j + 2]
                j += 3
            x1, y1 = int(toks[j + 1]), int(toks[j + 2])
            x2, y2 = int(toks[j + 5]), int(toks[j + 6])
            out.append(("R", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), mask))
    return out


def snet_shapes(name, toks):
    """Shapes of a special net statement."""
    i = 2
    while i < len(toks) and toks[i] == "(":
        i = toks.index(")", i) + 1
    toks = toks[i:]
    return special_shapes(name, toks, None) + special_rects(toks)


def shape_key(shapes):
    return sorted(set(shapes))


# --------------------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------------------
def read_list(path):
    names = []
    for line in open(path):
        s = line.strip()
        if s and not s.startswith("#"):
            names.append(s)
    if len(set(names)) != len(names):
        fail("%s: a net is listed twice" % path)
    return names


def default_lef():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(home, "platforms/asap7/lef/asap7_tech_1x_201209.lef")


# Via name -> the routing layer below it, as a special net's ROUTED via statement names it.
VIA_LAYER = {}


def load(path, lef):
    d = Def(path)
    tech = Tech(lef, d.dbu)
    head = d.data[:d.snets_hdr].decode()
    tech.read_def_header(head)
    for v, (bot, top) in tech.via_layers.items():
        VIA_LAYER[v] = bot
    return d, tech


def replace_statements(d, repl):
    """The DEF's bytes with the NETS statements of the names in repl ({name: bytes}) replaced."""
    spans = sorted((d.nets[n][0], d.nets[n][1], n) for n in repl)
    out, pos = [], 0
    for begin, end, name in spans:
        out.append(d.data[pos:begin])
        out.append(repl[name])
        pos = end
    out.append(d.data[pos:])
    return b"".join(out)


def special_statement(name, conns, options, shapes):
    out = ["    - " + name]
    line = ""
    for c in conns:
        line += " ( " + " ".join(c) + " )"
        if len(line) > 100:
            out[-1] += line
            out.append("     ")
            line = ""
    out[-1] += line
    for kw, vals in options:
        out[-1] += " + " + kw + ("" if not vals else " " + " ".join(vals))
    first = True
    for s in shapes:
        if s[0] != "V":
            continue
        _, via, x, y, mask = s
        m = "" if not mask else "MASK %s " % mask
        out.append("      %s %s 0 ( %d %d ) %s%s" % ("+ ROUTED" if first else "NEW", VIA_LAYER[via], x, y, m, via))
        first = False
    for s in shapes:
        if s[0] != "R":
            continue
        _, layer, x1, y1, x2, y2, mask = s
        m = "" if not mask else "+ MASK %s " % mask
        out.append("      + RECT %s %s( %d %d ) ( %d %d )" % (layer, m, x1, y1, x2, y2))
    out[-1] += " ;"
    return "\n".join(out) + "\n"



def cmd_split(a):
    listed = read_list(a.nets)
    d, tech = load(a.defin, a.lef)
    missing = [n for n in listed if n not in d.nets]
    if missing:
        fail("%d listed nets are not regular nets of %s (first: %s)" % (len(missing), a.defin, missing[0]))
    lset = set(listed)
    held = []
    kept = []
    ndr_lines = []
    n_shapes = 0
    for name in d.order_nets:
        stmt = d.text(d.nets[name])
        toks = tokens_of(stmt)
        nm, conns, options, wiring = split_statement(toks)
        if nm in lset:
            kept.append("    - " + nm + "".join(" ( " + " ".join(c) + " )" for c in conns)
                        + "".join(" + %s %s" % (k, " ".join(v)) for k, v in options) + " ;\n")
            continue
        ndr = None
        snet_opts = []
        for kw, vals in options:
            if kw == "NONDEFAULTRULE":
                ndr = vals[0]
            elif kw in SNET_OPTIONS:
                snet_opts.append((kw, vals))
            else:
                fail("net %s: option + %s cannot be held as a special net" % (nm, kw))
        shapes = regular_shapes(nm, wiring, ndr, tech) if wiring else []
        for s in shapes:
            if s[0] == "V" and s[1] not in VIA_LAYER:
                fail("net %s: via %s has no known layers" % (nm, s[1]))
        n_shapes += len(shapes)
        if ndr:
            ndr_lines.append("%s %s\n" % (nm, ndr))
        held.append(special_statement(nm, conns, snet_opts, shapes))
    data = d.data
    old_snets = data[d.snets_hdr:d.snets_end].decode()
    n_old = int(old_snets.split(None, 2)[1])
    body_start = data.index(b"\n", d.snets_hdr) + 1
    with open(a.out, "w") as f:
        f.write(data[:d.snets_hdr].decode())
        f.write("SPECIALNETS %d ;\n" % (n_old + len(held)))
        f.write(data[body_start:d.snets_end].decode())
        f.writelines(held)
        f.write("END SPECIALNETS\n")
        f.write("NETS %d ;\n" % len(kept))
        f.writelines(kept)
        f.write(data[d.nets_end:].decode())
    with open(a.out + ".ndr", "w") as f:
        f.writelines(ndr_lines)
    note("split: %d nets listed and kept as regular nets without wiring, %d nets held as special "
         "nets with %d shapes (%d with a non-default rule, in %s.ndr); wrote %s"
         % (len(kept), len(held), n_shapes, len(ndr_lines), a.out, a.out))


def held_geometry_check(orig, tech, routed, listed):
    """Every held net's shapes in the routed scratch DEF equal its shapes in the original."""
    bad = []
    lset = set(listed)
    for name in orig.order_nets:
        if name in lset:
            continue
        toks = tokens_of(orig.text(orig.nets[name]))
        nm, conns, options, wiring = split_statement(toks)
        ndr = next((v[0] for k, v in options if k == "NONDEFAULTRULE"), None)
        want = shape_key(regular_shapes(nm, wiring, ndr, tech)) if wiring else []
        if name in routed.snets:
            got = shape_key(snet_shapes(name, tokens_of(routed.text(routed.snets[name]))))
        elif name in routed.nets:
            bad.append((name, "is a regular net in the routed scratch DEF"))
            continue
        else:
            bad.append((name, "is missing from the routed scratch DEF"))
            continue
        if want != got:
            bad.append((name, "shapes differ (%d in the original, %d routed)" % (len(want), len(got))))
    return bad


def cmd_splice(a):
    listed = read_list(a.nets)
    d, tech = load(a.defin, a.lef)
    r = Def(a.routed)
    lset = set(listed)
    missing = [n for n in listed if n not in d.nets]
    if missing:
        fail("%d listed nets are not regular nets of %s (first: %s)" % (len(missing), a.defin, missing[0]))
    extra = [n for n in r.nets if n not in lset]
    if extra:
        fail("the routed scratch DEF has %d regular nets that are not listed (first: %s)" % (len(extra), extra[0]))
    not_there = [n for n in listed if n not in r.nets]
    if not_there:
        fail("%d listed nets are missing from the routed scratch DEF (first: %s)" % (len(not_there), not_there[0]))
    bad = held_geometry_check(d, tech, r, listed)
    if bad:
        for n, why in bad[:20]:
            sys.stderr.write("  held net %s %s\n" % (n, why))
        fail("%d held nets differ in the routed scratch DEF" % len(bad))
    note("splice: all %d held nets have the same shapes in the routed scratch DEF as in %s"
         % (len(d.nets) - len(listed), a.defin))
    repl = {}
    unrouted = []
    single = []
    for name in listed:
        new = r.text(r.nets[name])
        nt = tokens_of(new)
        n1, c1, o1, w1 = split_statement(nt)
        n0, c0, o0, w0 = split_statement(tokens_of(d.text(d.nets[name])))
        if sorted(c1) != sorted(c0) or sorted(map(str, o1)) != sorted(map(str, o0)):
            fail("net %s: connections or options differ between the original and the routed scratch DEF" % name)
        if not w1:
            if len(c0) < 2:
                single.append(name)
                continue
            unrouted.append(name)
            continue
        repl[name] = new.encode()
    if unrouted:
        fail("%d listed nets have no wiring in the routed scratch DEF: %s" % (len(unrouted), " ".join(unrouted[:20])))
    if single:
        note("splice: %d listed nets have fewer than two pins and no wiring; kept as they are: %s"
             % (len(single), " ".join(single[:20])))
    with open(a.out, "wb") as f:
        f.write(replace_statements(d, repl))
    # check the result: only the listed statements differ
    o = Def(a.out)
    diff_text, diff_shape, outside = compare_defs(d, o, lset, tech, shapes=False)
    if diff_text or outside:
        fail("the spliced DEF differs outside the listed nets (%d nets, outside NETS: %s)" % (len(diff_text), outside))
    note("splice: %d listed nets took their new wiring, %d unlisted nets and everything outside NETS "
         "byte-identical; wrote %s" % (len(repl), len(d.nets) - len(listed), a.out))


def compare_defs(a, b, lset, tech, shapes=True):
    """-> nets whose text differs outside lset, those whose shapes differ, and whether the
    bytes outside the NETS statements differ."""
    outside = []
    if a.data[:a.nets_hdr] != b.data[:b.nets_hdr]:
        outside.append("before NETS")
    if a.data[a.nets_end:] != b.data[b.nets_end:]:
        outside.append("after NETS")
    if set(a.nets) != set(b.nets):
        outside.append("net names")
    if a.order_nets != b.order_nets:
        outside.append("net order")
    diff_text = []
    diff_shape = []
    for name in a.nets:
        if name in lset or name not in b.nets:
            continue
        ta = a.data[a.nets[name][0]:a.nets[name][1]]
        tb = b.data[b.nets[name][0]:b.nets[name][1]]
        if ta == tb:
            continue
        diff_text.append(name)
        if shapes:
            ka = split_statement(tokens_of(ta.decode()))
            kb = split_statement(tokens_of(tb.decode()))
            ndr_a = next((v[0] for k, v in ka[2] if k == "NONDEFAULTRULE"), None)
            ndr_b = next((v[0] for k, v in kb[2] if k == "NONDEFAULTRULE"), None)
            sa = shape_key(regular_shapes(name, ka[3], ndr_a, tech)) if ka[3] else []
            sb = shape_key(regular_shapes(name, kb[3], ndr_b, tech)) if kb[3] else []
            if sa != sb or sorted(ka[1]) != sorted(kb[1]) or ndr_a != ndr_b:
                diff_shape.append(name)
    return diff_text, diff_shape, outside


def cmd_compare(a):
    lset = set(read_list(a.nets)) if a.nets else set()
    da, tech = load(a.a, a.lef)
    db = Def(a.b)
    diff_text, diff_shape, outside = compare_defs(da, db, lset, tech)
    note("compare: %d nets outside the list differ in text, %d in shapes or connections; outside NETS: %s"
         % (len(diff_text), len(diff_shape), ", ".join(outside) if outside else "identical"))
    if a.list:
        with open(a.list, "w") as f:
            for n in diff_shape:
                f.write(n + "\n")
    sys.exit(1 if (diff_text or outside) else 0)


def cmd_strip(a):
    listed = read_list(a.nets)
    d = Def(a.defin)
    missing = [n for n in listed if n not in d.nets]
    if missing:
        fail("%d listed nets are not regular nets (first: %s)" % (len(missing), missing[0]))
    repl = {}
    for name in listed:
        nm, conns, options, wiring = split_statement(tokens_of(d.text(d.nets[name])))
        text = d.text(d.nets[name])
        # keep the header lines as written; drop the wiring lines
        lines = text.splitlines(True)
        head = []
        for ln in lines:
            s = ln.strip()
            if s.startswith("+ ROUTED") or s.startswith("+ FIXED") or s.startswith("+ COVER") \
                    or s.startswith("NEW "):
                break
            head.append(ln)
        h = "".join(head).rstrip("\n")
        if not h.rstrip().endswith(";"):
            h = h + " ;"
        repl[name] = (h + "\n").encode()
    with open(a.out, "wb") as f:
        f.write(replace_statements(d, repl))
    note("strip: wiring of %d nets removed; wrote %s" % (len(repl), a.out))


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def cmd_blockers(a):
    """Held nets whose wiring on the lowest layers lies over the given instances, whose pins the
    router then cannot reach."""
    d, tech = load(a.defin, a.lef)
    boxes = []
    if a.drc:
        # Areas of the router's violations, widened by the margin.
        margin = round(a.margin_um * d.dbu)
        for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", open(a.drc).read()):
            x1, y1, x2, y2 = (round(float(v) * d.dbu) for v in match.groups())
            boxes.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
        if not boxes:
            fail("blockers: no violation area in %s" % a.drc)
    wanted = set(read_list(a.insts)) if a.insts else set()
    sizes = cell_sizes(a.cell_lef)
    text = d.data.decode()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s+(?:\+ SOURCE \S+\s+)?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:end], re.M):
        name, master, x, y, orient = match.groups()
        if name not in wanted:
            continue
        if master not in sizes:
            fail("blockers: no size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((int(x), int(y), int(x) + round(width * d.dbu), int(y) + round(height * d.dbu)))
        wanted.discard(name)
    if wanted:
        fail("blockers: %d instances not found, first %s" % (len(wanted), sorted(wanted)[0]))
    layers = set(a.layers.split(","))
    listed = set(read_list(a.nets))
    kept = set(read_list(a.keep)) if a.keep else set()
    found = []
    for name in d.order_nets:
        if name in listed or name in kept:
            continue
        nm, conns, options, wiring = split_statement(tokens_of(d.text(d.nets[name])))
        ndr = next((v[0] for k, v in options if k == "NONDEFAULTRULE"), None)
        for shape in regular_shapes(nm, wiring, ndr, tech) if wiring else []:
            if shape[0] == "R" and shape[1] in layers:
                x1, y1, x2, y2 = shape[2:6]
            elif shape[0] == "V" and VIA_LAYER.get(shape[1]) in layers:
                x1 = x2 = shape[2]
                y1 = y2 = shape[3]
            else:
                continue
            if any(x1 <= bx2 and x2 >= bx1 and y1 <= by2 and y2 >= by1 for bx1, by1, bx2, by2 in boxes):
                found.append(name)
                break
    with open(a.out, "w") as f:
        f.writelines(n + "\n" for n in found)
    note("blockers: %d held nets lie over %d instances or violation areas on %s; wrote %s" % (len(found), len(boxes), a.layers, a.out))


def cmd_occupied(a):
    """Per row, the stretches where regular nets' wiring on a layer lies over the row's inner
    tracks. A new cell under such wiring may find no way into its pins, or its own shapes on the
    layer may touch the wire, and the router then has to route the held net again."""
    d, tech = load(a.defin, a.lef)
    text = d.data[:d.nets_hdr].decode()
    rows = sorted({int(m.group(1)) for m in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if len(rows) < 2:
        fail("occupied: %s has fewer than two rows" % a.defin)
    inner_lo = round(a.inner_um[0] * d.dbu)
    inner_hi = round(a.inner_um[1] * d.dbu)
    grow = round(a.spacing_um * d.dbu)
    skip = set(read_list(a.skip)) if a.skip else set()
    stretches = {}
    shapes_read = 0
    for name in d.order_nets:
        if name in skip or name.replace("\\", "") in skip:
            continue
        nm, conns, options, wiring = split_statement(tokens_of(d.text(d.nets[name])))
        if not wiring:
            continue
        ndr = next((v[0] for k, v in options if k == "NONDEFAULTRULE"), None)
        for shape in regular_shapes(nm, wiring, ndr, tech):
            if shape[0] == "R" and shape[1] == a.layer:
                x1, y1, x2, y2 = shape[2:6]
                boxes = [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
            elif shape[0] == "V" and a.layer in tech.via_layers.get(shape[1], ()):
                rects = tech.via_rects.get(shape[1], {}).get(a.layer)
                if not rects:
                    fail("occupied: via %s has no shape on %s" % (shape[1], a.layer))
                boxes = [(shape[2] + r[0], shape[3] + r[1], shape[2] + r[2], shape[3] + r[3]) for r in rects]
            else:
                continue
            for bx1, by1, bx2, by2 in boxes:
                shapes_read += 1
                for i in range(bisect.bisect_left(rows, by1 - inner_hi), len(rows)):
                    r = rows[i]
                    if r + inner_lo > by2:
                        break
                    if by1 < r + inner_hi and by2 > r + inner_lo:
                        stretches.setdefault(r, []).append((bx1 - grow, bx2 + grow))
    if shapes_read == 0:
        fail("occupied: no wiring on %s in %s" % (a.layer, a.defin))
    count = 0
    with open(a.out, "w") as f:
        f.write("# row_y x1 x2 (dbu): %s wiring of regular nets over the inner tracks (%.3f to %.3f um of "
                "each row), widened by %.3f um; from %s\n" % (a.layer, a.inner_um[0], a.inner_um[1], a.spacing_um, a.defin))
        for r in sorted(stretches):
            merged = []
            for x1, x2 in sorted(stretches[r]):
                if merged and x1 <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], x2)
                else:
                    merged.append([x1, x2])
            for x1, x2 in merged:
                f.write("%d %d %d\n" % (r, x1, x2))
                count += 1
    note("occupied: %d stretches of %s wiring over the inner tracks of %d rows (%d shapes); wrote %s"
         % (count, a.layer, len(stretches), shapes_read, a.out))


def cmd_clock_nets(a):
    """Names of the regular nets that the DEF marks USE CLOCK."""
    d, tech = load(a.defin, a.lef)
    found = []
    for name in d.order_nets:
        nm, conns, options, wiring = split_statement(tokens_of(d.text(d.nets[name])))
        if ("USE", ["CLOCK"]) in [(k, list(v)) for k, v in options]:
            found.append(name)
    if not found:
        fail("clock-nets: no net of %s is marked USE CLOCK" % a.defin)
    with open(a.out, "w") as f:
        f.writelines(n + "\n" for n in found)
    note("clock-nets: %d clock nets; wrote %s" % (len(found), a.out))


def cmd_restore(a):
    """Nets that lost their wiring in the ECO's database without a change of their pins take
    their wiring from the start DEF again, byte for byte."""
    d, tech = load(a.defin, a.lef)
    start, _ = load(a.start, a.lef)
    replaced = {}
    for name in d.order_nets:
        nm, conns, options, wiring = split_statement(tokens_of(d.text(d.nets[name])))
        if wiring or len(conns) < 2 or name not in start.nets:
            continue
        old_text = start.text(start.nets[name])
        old_name, old_conns, old_options, old_wiring = split_statement(tokens_of(old_text))
        if not old_wiring:
            continue
        if sorted(map(tuple, old_conns)) != sorted(map(tuple, conns)):
            continue
        replaced[name] = old_text.encode()
    with open(a.out, "wb") as f:
        f.write(replace_statements(d, replaced))
    with open(a.list, "w") as f:
        f.writelines(n + "\n" for n in sorted(replaced))
    note("restore: %d nets without wiring and with the start's pins took the start's wiring; wrote %s"
         % (len(replaced), a.out))


def main():
    p = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = p.add_subparsers(dest="cmd", required=True)
    s = sub.add_parser("split")
    s.add_argument("--def", dest="defin", required=True)
    s.add_argument("--nets", required=True)
    s.add_argument("--out", required=True)
    s.add_argument("--lef", default=default_lef())
    s = sub.add_parser("splice")
    s.add_argument("--def", dest="defin", required=True)
    s.add_argument("--nets", required=True)
    s.add_argument("--routed", required=True)
    s.add_argument("--out", required=True)
    s.add_argument("--lef", default=default_lef())
    s = sub.add_parser("compare")
    s.add_argument("a")
    s.add_argument("b")
    s.add_argument("--nets")
    s.add_argument("--lef", default=default_lef())
    s.add_argument("--list", help="write the names of the nets whose shapes differ")
    s = sub.add_parser("strip")
    s.add_argument("--def", dest="defin", required=True)
    s.add_argument("--nets", required=True)
    s.add_argument("--out", required=True)
    s = sub.add_parser("blockers")
    s.add_argument("--def", dest="defin", required=True)
    s.add_argument("--nets", required=True, help="the nets already to be routed")
    s.add_argument("--insts")
    s.add_argument("--drc", help="a router violation report, whose areas are taken instead")
    s.add_argument("--margin-um", type=float, default=0.3, help="widening of each violation area")
    s.add_argument("--cell-lef", action="append", required=True)
    s.add_argument("--layers", default="M1,M2")
    s.add_argument("--keep", help="nets that are never named, one a line")
    s.add_argument("--out", required=True)
    s.add_argument("--lef", default=default_lef())
    s = sub.add_parser("clock-nets")
    s.add_argument("--def", dest="defin", required=True)
    s.add_argument("--out", required=True)
    s.add_argument("--lef", default=default_lef())
    s = sub.add_parser("occupied")
    s.add_argument("--def", dest="defin", required=True)
    s.add_argument("--layer", default="M2")
    s.add_argument("--inner-um", type=float, nargs=2, default=(0.027, 0.243),
                   help="the part of each row, from its lower edge, whose tracks a cell's pins use")
    s.add_argument("--spacing-um", type=float, default=0.018, help="widening of each wire along the row")
    s.add_argument("--skip", help="nets left out, one a line")
    s.add_argument("--out", required=True)
    s.add_argument("--lef", default=default_lef())
    s = sub.add_parser("restore")
    s.add_argument("--def", dest="defin", required=True)
    s.add_argument("--start", required=True)
    s.add_argument("--out", required=True)
    s.add_argument("--list", required=True)
    s.add_argument("--lef", default=default_lef())
    a = p.parse_args()
    {"occupied": cmd_occupied, "restore": cmd_restore, "blockers": cmd_blockers, "clock-nets": cmd_clock_nets, "split": cmd_split, "splice": cmd_splice, "compare": cmd_compare, "strip": cmd_strip}[a.cmd](a)


if __name__ == "__main__":
    main()
