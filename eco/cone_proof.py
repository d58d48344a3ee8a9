"""Proofs that two nets compute the same function of their cone leaves, with the SMT solver z3.

A cone ends at ports and at the outputs of registers, clock gates and macros; a leaf of one name is
one variable in both netlists, so a proof holds for every state and input, not only for the random
patterns that found the pair. A query that the solver does not decide counts as not proven."""

import re
import subprocess

from netlist import NetlistError

# seconds the solver may take for one query; an undecided query is not proven
QUERY_TIMEOUT_S = 20


class Sym:
    """A Boolean SMT term, built by the Python operators of a Liberty function."""

    __slots__ = ("text",)

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Sym):
            return value
        return TRUE if value else FALSE

    def __and__(self, other):
        return Sym(f"(and {self.text} {Sym.of(other).text})")

    __rand__ = __and__

    def __or__(self, other):
        return Sym(f"(or {self.text} {Sym.of(other).text})")

    __ror__ = __or__

    def __xor__(self, other):
        return Sym(f"(xor {self.text} {Sym.of(other).text})")

    __rxor__ = __xor__

    def __invert__(self):
        return Sym(f"(not {self.text})")


TRUE = Sym("true")
FALSE = Sym("false")


def cell_of(master_name):
    return re.sub(r"_ASAP7_75t_\w+$", "", master_name)


class View:
    """The drivers of a netlist's nets, as a proof reads them."""

    def __init__(self, netlist):
        self.netlist = netlist

    def source(self, net):
        """('const', bool), ('leaf', key) or ('gate', instance, pin, [(input pin, net)])."""
        if net.startswith("'"):
            return ("const", net == "'1")
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise NetlistError(f"{self.netlist.path}: net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            return ("leaf", f"port {pin}")
        if instance.master.is_sequential:
            return ("leaf", f"{instance.name}/{pin}")
        return ("gate", instance, pin, self.netlist.inputs(instance))


class Prover:
    """Batches of equality queries between nets of views, each answered by z3."""

    def __init__(self, expressions):
        # {cell: {output pin: Python expression on v and MASK}}, as the patch's read_functions writes them
        self.expressions = expressions
        self.queries = 0

    def prove(self, pairs):
        """pairs: [((view, net), (view, net), inverted)]. Returns a list of True (equal for every
        input), False (a differing input exists) or None (undecided)."""
        if not pairs:
            return []
        names = {}
        leaves = {}
        lines = ["(set-option :produce-models false)", f"(set-option :timeout {QUERY_TIMEOUT_S * 1000})"]
        views = {}

        def term(view, net):
            tag = views.setdefault(id(view), f"n{len(views)}_")
            key = (tag, net)
            if key in names:
                return names[key]
            stack = [net]
            opened = set()
            while stack:
                current = stack[-1]
                if (tag, current) in names:
                    stack.pop()
                    continue
                kind = view.source(current)
                if kind[0] == "const":
                    names[(tag, current)] = "true" if kind[1] else "false"
                    stack.pop()
                    continue
                if kind[0] == "leaf":
                    if kind[1] not in leaves:
                        leaves[kind[1]] = f"x{len(leaves)}"
                        lines.append(f"(declare-const {leaves[kind[1]]} Bool)")
                    names[(tag, current)] = leaves[kind[1]]
                    stack.pop()
                    continue
                _, instance, pin, inputs = kind
                missing = [source for _, source in inputs if (tag, source) not in names]
                if missing:
                    if current in opened:
                        raise NetlistError(f"combinational loop through net {current}")
                    opened.add(current)
                    stack.extend(missing)
                    continue
                cell = cell_of(instance.master.name)
                expression = self.expressions.get(cell, {}).get(pin)
                if expression is None:
                    raise NetlistError(f"no Liberty function for {instance.master.name}/{pin}")
                values = {input_pin: Sym(names[(tag, source)]) for input_pin, source in inputs}
                result = Sym.of(eval(expression, {"MASK": TRUE, "v": values}))
                name = f"{tag}{len(names)}"
                lines.append(f"(define-fun {name} () Bool {result.text})")
                names[(tag, current)] = name
                stack.pop()
            return names[key]

        goals = []
        for (view_a, net_a), (view_b, net_b), inverted in pairs:
            a, b = term(view_a, net_a), term(view_b, net_b)
            if inverted:
                b = f"(not {b})"
            goals.append(f"(push 1)(assert (not (= {a} {b})))(check-sat)(pop 1)")
        text = "\n".join(lines + goals) + "\n"
        try:
            result = subprocess.run(["z3", "-in", "-smt2"], input=text, capture_output=True, text=True,
                                    timeout=QUERY_TIMEOUT_S * len(pairs) + 120)
        except FileNotFoundError as error:
            raise NetlistError("z3 is not installed: the patch's proofs can't run") from error
        except subprocess.TimeoutExpired as error:
            raise NetlistError(f"z3 did not finish {len(pairs)} queries in time") from error
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            raise NetlistError(f"z3 gave {len(answers)} answers to {len(pairs)} queries: "
                               f"{(result.stdout + result.stderr)[:400]}")
        self.queries += len(pairs)
        return [True if answer == "unsat" else False if answer == "sat" else None for answer in answers]
