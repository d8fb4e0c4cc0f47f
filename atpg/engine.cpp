// Stuck-at fault simulation and test generation on one capture frame

#include <cadical.hpp>

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using Word = uint64_t;
static const Word ALL = ~Word(0);

enum Op : int32_t { OP_NOT = -1, OP_AND = -2, OP_OR = -3, OP_XOR = -4, OP_ZERO = -5, OP_ONE = -6 };

struct Gate {
    int out;
    std::vector<int> inputs;
    std::vector<int> program;
};

struct Site {
    int gate;
    int position;
};

struct Fault {
    int id;
    bool stem;
    bool passive;
    bool prove;
    int node;
    int value;
    std::vector<Site> sites;
};

enum Class { UNDECIDED, DETECTED, POSSIBLE, REDUNDANT, UNTESTABLE, ABORTED, NOT_DETECTED, KEPT };
static const char *class_name[] = {"ND", "DS", "PT", "UR", "AU", "AB", "ND", "KEEP"};

struct Circuit {
    int node_count = 0;
    std::vector<Gate> gates;
    std::vector<int> inputs;
    std::vector<std::pair<int, int>> fixed;
    std::vector<int> unknown;
    std::vector<int> observe;
    std::vector<char> is_observe;
    std::vector<int> level;
    std::vector<int> driver;
    std::vector<std::vector<int>> fanout;
    int max_level = 0;
};

static Circuit circuit;
static std::vector<Fault> faults;

// Random numbers
struct Random {
    Word state;
    explicit Random(Word seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x2545F4914F6CDD1Dull) {
        if (!state) state = 1;
    }
    Word next() {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state * 0x2545F4914F6CDD1Dull;
    }
};

// Read the frame
static void read_frame(const char *path) {
    std::ifstream input(path);
    if (!input) {
        std::fprintf(stderr, "engine: cannot read %s\n", path);
        std::exit(2);
    }
    std::string line;
    std::vector<int> fault_gate_map;
    while (std::getline(input, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string kind;
        fields >> kind;
        if (kind == "nodes") {
            fields >> circuit.node_count;
        } else if (kind == "in") {
            int node;
            fields >> node;
            circuit.inputs.push_back(node);
        } else if (kind == "fix") {
            int node, value;
            fields >> node >> value;
            circuit.fixed.push_back({node, value});
        } else if (kind == "x") {
            int node;
            fields >> node;
            circuit.unknown.push_back(node);
        } else if (kind == "gate") {
            Gate gate;
            int count;
            fields >> gate.out >> count;
            gate.inputs.resize(count);
            for (int &node : gate.inputs) fields >> node;
            fields >> count;
            for (int index = 0; index < count; ++index) {
                std::string op;
                fields >> op;
                if (op == "n") gate.program.push_back(OP_NOT);
                else if (op == "a") gate.program.push_back(OP_AND);
                else if (op == "o") gate.program.push_back(OP_OR);
                else if (op == "x") gate.program.push_back(OP_XOR);
                else if (op == "c0") gate.program.push_back(OP_ZERO);
                else if (op == "c1") gate.program.push_back(OP_ONE);
                else gate.program.push_back(std::stoi(op));
            }
            circuit.gates.push_back(gate);
        } else if (kind == "obs") {
            int node;
            fields >> node;
            circuit.observe.push_back(node);
        } else if (kind == "fault") {
            Fault fault;
            std::string type;
            fields >> fault.id >> type >> fault.value;
            fault.stem = type[0] == 's';
            fault.passive = type.size() > 1 && (type[1] == 'p' || type[1] == 'u');
            fault.prove = type.size() > 1 && type[1] == 'u';
            if (fault.stem) {
                fields >> fault.node;
            } else {
                int count;
                fields >> count;
                for (int index = 0; index < count; ++index) {
                    Site site;
                    fields >> site.gate >> site.position;
                    fault.sites.push_back(site);
                }
                fault.node = -1;
            }
            faults.push_back(fault);
        } else {
            std::fprintf(stderr, "engine: unread line: %s\n", line.c_str());
            std::exit(2);
        }
        if (fields.fail()) {
            std::fprintf(stderr, "engine: bad line: %s\n", line.c_str());
            std::exit(2);
        }
    }
    int count = circuit.node_count;
    circuit.is_observe.assign(count, 0);
    for (int node : circuit.observe) circuit.is_observe[node] = 1;
    circuit.level.assign(count, 0);
    circuit.driver.assign(count, -1);
    circuit.fanout.assign(count, {});
    for (size_t index = 0; index < circuit.gates.size(); ++index) {
        const Gate &gate = circuit.gates[index];
        int level = 0;
        for (int node : gate.inputs) level = std::max(level, circuit.level[node]);
        circuit.level[gate.out] = level + 1;
        circuit.max_level = std::max(circuit.max_level, level + 1);
        circuit.driver[gate.out] = (int)index;
        for (int node : gate.inputs) circuit.fanout[node].push_back((int)index);
    }
    for (auto &list : circuit.fanout) {
        std::sort(list.begin(), list.end());
        list.erase(std::unique(list.begin(), list.end()), list.end());
    }
}

// Three-valued words: one marks known ones, zero marks known zeros
struct Pair {
    Word one, zero;
};

template <typename Value>
static inline Pair evaluate_with(const Gate &gate, Value value_of, int forced_position, int forced_value) {
    Pair stack[32];
    int top = 0;
    for (int op : gate.program) {
        if (op >= 0) {
            if (op == forced_position)
                stack[top++] = forced_value ? Pair{ALL, 0} : Pair{0, ALL};
            else
                stack[top++] = value_of(gate.inputs[op]);
        } else if (op == OP_ZERO) {
            stack[top++] = Pair{0, ALL};
        } else if (op == OP_ONE) {
            stack[top++] = Pair{ALL, 0};
        } else if (op == OP_NOT) {
            std::swap(stack[top - 1].one, stack[top - 1].zero);
        } else {
            Pair right = stack[--top];
            Pair left = stack[--top];
            if (op == OP_AND)
                stack[top++] = Pair{left.one & right.one, left.zero | right.zero};
            else if (op == OP_OR)
                stack[top++] = Pair{left.one | right.one, left.zero & right.zero};
            else
                stack[top++] = Pair{(left.one & right.zero) | (left.zero & right.one),
                                    (left.one & right.one) | (left.zero & right.zero)};
        }
    }
    return stack[0];
}

static inline Pair evaluate(const Gate &gate, const Pair *value, int forced_position, int forced_value) {
    return evaluate_with(gate, [value](int node) { return value[node]; }, forced_position, forced_value);
}

// Good machine of up to 64 patterns; inputs outside a pattern's care mask are unknown
static std::vector<std::vector<Word>> care;

static void good_simulation_of(const std::vector<std::vector<Word>> &patterns, const std::vector<size_t> &ids,
                               std::vector<Pair> &value) {
    value.assign(circuit.node_count, Pair{0, 0});
    for (auto &entry : circuit.fixed) value[entry.first] = entry.second ? Pair{ALL, 0} : Pair{0, ALL};
    for (size_t index = 0; index < circuit.inputs.size(); ++index) {
        Word one = 0, zero = 0;
        Word bit_of_input = Word(1) << (index & 63);
        size_t word = index >> 6;
        for (size_t slot = 0; slot < ids.size(); ++slot) {
            size_t pattern = ids[slot];
            bool known = care.empty() || (care[pattern][word] & bit_of_input);
            if (!known) continue;
            if (patterns[pattern][word] & bit_of_input) one |= Word(1) << slot;
            else zero |= Word(1) << slot;
        }
        value[circuit.inputs[index]] = Pair{one, zero};
    }
    for (const Gate &gate : circuit.gates) value[gate.out] = evaluate(gate, value.data(), -1, 0);
}

static void good_simulation(const std::vector<std::vector<Word>> &patterns, size_t first, size_t count,
                            std::vector<Pair> &value) {
    std::vector<size_t> ids;
    for (size_t index = 0; index < count; ++index) ids.push_back(first + index);
    good_simulation_of(patterns, ids, value);
}

// Faulty machine, event driven over the fault's fanout
struct Simulator {
    std::vector<Pair> faulty;
    std::vector<int> stamp;
    std::vector<int> queued;
    std::vector<std::vector<int>> bucket;
    int epoch = 0;

    Simulator() {
        faulty.assign(circuit.node_count, Pair{0, 0});
        stamp.assign(circuit.node_count, 0);
        queued.assign(circuit.gates.size(), 0);
        bucket.assign(circuit.max_level + 2, {});
    }

    // Returns hard detections, and possible ones in possible
    Word run(const Fault &fault, const std::vector<Pair> &good, Word mask, Word &possible) {
        ++epoch;
        Word detected = 0;
        possible = 0;
        int low = circuit.max_level + 1, high = 0;
        auto value_of = [&](int node) -> const Pair & { return stamp[node] == epoch ? faulty[node] : good[node]; };
        auto set = [&](int node, Pair value) {
            const Pair &reference = good[node];
            if (((value.one ^ reference.one) | (value.zero ^ reference.zero)) & mask) {
                faulty[node] = value;
                stamp[node] = epoch;
                if (circuit.is_observe[node]) {
                    detected |= ((reference.one & value.zero) | (reference.zero & value.one)) & mask;
                    possible |= (reference.one | reference.zero) & ~(value.one | value.zero) & mask;
                }
                for (int gate : circuit.fanout[node]) {
                    if (queued[gate] == epoch) continue;
                    queued[gate] = epoch;
                    int level = circuit.level[circuit.gates[gate].out];
                    bucket[level].push_back(gate);
                    low = std::min(low, level);
                    high = std::max(high, level);
                }
            }
        };
        if (fault.stem) {
            set(fault.node, fault.value ? Pair{ALL, 0} : Pair{0, ALL});
        } else {
            for (const Site &site : fault.sites) {
                const Gate &gate = circuit.gates[site.gate];
                set(gate.out, evaluate(gate, good.data(), site.position, fault.value));
            }
        }
        for (int level = low; level <= high; ++level) {
            auto &list = bucket[level];
            for (size_t index = 0; index < list.size(); ++index) {
                int gate_index = list[index];
                const Gate &gate = circuit.gates[gate_index];
                if (fault.stem && gate.out == fault.node) continue;
                // A branch fault keeps its forced input at every evaluation of its own gate
                int forced = -1;
                if (!fault.stem)
                    for (const Site &site : fault.sites)
                        if (site.gate == gate_index) forced = site.position;
                Pair result = evaluate_with(gate, value_of, forced, fault.value);
                set(gate.out, result);
            }
            list.clear();
        }
        return detected;
    }
};

// Patterns and their results
static std::vector<std::vector<Word>> patterns;
static int input_words = 0;
static int threads = 8;
static Word seed = 1;

struct Outcome {
    Class cls = UNDECIDED;
    long pattern = -1;
    long possible_pattern = -1;
};
static std::vector<Outcome> outcome;

// Simulate the listed patterns (up to 64) against the listed faults, in parallel
// first_hit[i] receives the first detecting pattern of faults[list[i]] among them, or -1.
static void simulate_set(const std::vector<size_t> &ids, const std::vector<int> &list, std::vector<long> &first_hit,
                         std::vector<long> *first_possible, bool reverse_priority) {
    std::vector<Pair> good;
    good_simulation_of(patterns, ids, good);
    size_t count = ids.size();
    Word mask = count == 64 ? ALL : ((Word(1) << count) - 1);
    first_hit.assign(list.size(), -1);
    if (first_possible) first_possible->assign(list.size(), -1);
    std::vector<std::thread> workers;
    for (int worker = 0; worker < threads; ++worker) {
        workers.emplace_back([&, worker]() {
            Simulator simulator;
            for (size_t index = worker; index < list.size(); index += threads) {
                Word possible;
                Word hit = simulator.run(faults[list[index]], good, mask, possible);
                if (hit) {
                    int bit = reverse_priority ? 63 - __builtin_clzll(hit) : __builtin_ctzll(hit);
                    first_hit[index] = (long)ids[bit];
                }
                if (first_possible && possible) first_possible->at(index) = (long)ids[__builtin_ctzll(possible)];
            }
        });
    }
    for (auto &worker : workers) worker.join();
}

static void simulate_block(size_t first, size_t count, const std::vector<int> &list, std::vector<long> &first_hit,
                           std::vector<long> *first_possible, bool reverse_priority) {
    std::vector<size_t> ids;
    for (size_t index = 0; index < count; ++index) ids.push_back(first + index);
    simulate_set(ids, list, first_hit, first_possible, reverse_priority);
}

static std::vector<Word> random_pattern(Random &random) {
    std::vector<Word> pattern(input_words);
    for (Word &word : pattern) word = random.next();
    int spare = input_words * 64 - (int)circuit.inputs.size();
    if (spare > 0) pattern.back() &= ALL >> spare;
    return pattern;
}

// SAT encoding of the frame
struct Encoder {
    CaDiCaL::Solver solver;
    int variables = 1;
    int truth;

    Encoder() {
        solver.set("quiet", 1);
        truth = 1;
        solver.add(truth);
        solver.add(0);
    }
    int fresh() { return ++variables; }
    void clause(std::initializer_list<int> literals) {
        for (int literal : literals) solver.add(literal);
        solver.add(0);
    }
    int conjunction(int a, int b) {
        if (a == -truth || b == -truth) return -truth;
        if (a == truth) return b;
        if (b == truth) return a;
        if (a == b) return a;
        if (a == -b) return -truth;
        int z = fresh();
        clause({-z, a});
        clause({-z, b});
        clause({z, -a, -b});
        return z;
    }
    int disjunction(int a, int b) { return -conjunction(-a, -b); }
};

// Literal pairs: one and zero rails, or a single literal in two-valued mode
struct Rails {
    int one, zero;
};

static Rails encode_gate(Encoder &encoder, const Gate &gate, const std::vector<Rails> &input, bool two_valued) {
    Rails stack[32];
    int top = 0;
    int t = encoder.truth;
    for (int op : gate.program) {
        if (op >= 0) { stack[top++] = input[op]; continue; }
        if (op == OP_ZERO) { stack[top++] = Rails{-t, t}; continue; }
        if (op == OP_ONE) { stack[top++] = Rails{t, -t}; continue; }
        if (op == OP_NOT) { std::swap(stack[top - 1].one, stack[top - 1].zero); continue; }
        Rails right = stack[--top];
        Rails left = stack[--top];
        if (two_valued) {
            int value;
            if (op == OP_AND) value = encoder.conjunction(left.one, right.one);
            else if (op == OP_OR) value = encoder.disjunction(left.one, right.one);
            else {
                int a = encoder.conjunction(left.one, -right.one);
                int b = encoder.conjunction(-left.one, right.one);
                value = encoder.disjunction(a, b);
            }
            stack[top++] = Rails{value, -value};
        } else if (op == OP_AND) {
            stack[top++] = Rails{encoder.conjunction(left.one, right.one), encoder.disjunction(left.zero, right.zero)};
        } else if (op == OP_OR) {
            stack[top++] = Rails{encoder.disjunction(left.one, right.one), encoder.conjunction(left.zero, right.zero)};
        } else {
            int one = encoder.disjunction(encoder.conjunction(left.one, right.zero), encoder.conjunction(left.zero, right.one));
            int zero = encoder.disjunction(encoder.conjunction(left.one, right.one), encoder.conjunction(left.zero, right.zero));
            stack[top++] = Rails{one, zero};
        }
    }
    return stack[0];
}

static std::vector<int> input_index;
static std::vector<int> fixed_value;
static std::vector<char> unknown_node;
static long conflict_limit = 1000;
static long hard_conflict_limit = 100000;
static size_t observe_limit = 8;
static size_t pool_start = 0;
static size_t pool_size = 256;

enum SatResult { SAT_FOUND, SAT_UNSAT, SAT_ABORT };

// Miter of one fault: good cone and faulty fanout, detection at any reached observe point
struct Workspace {
    std::vector<int> fanout_mark, cone_mark, input_variable;
    std::vector<Rails> good, bad;
    int epoch = 0;
    Workspace() {
        int count = circuit.node_count;
        fanout_mark.assign(count, 0);
        cone_mark.assign(count, 0);
        input_variable.assign(count, 0);
        good.assign(count, Rails{0, 0});
        bad.assign(count, Rails{0, 0});
    }
};

// Encodings: three-valued under the protocol, two-valued under the protocol with unknowns free, and two-valued
// with the protocol's inputs and the unknowns free (the redundancy proof)
enum Mode { THREE_VALUED, TWO_VALUED, UNCONSTRAINED };

static SatResult solve_fault(const Fault &fault, Mode mode, size_t observe_limit, std::vector<signed char> &assignment,
                             Workspace &work) {
    bool two_valued = mode != THREE_VALUED;
    bool constrained = mode != UNCONSTRAINED;
    int epoch = ++work.epoch;
    auto &in_fanout = work.fanout_mark;
    auto &in_cone = work.cone_mark;
    std::vector<int> region;
    if (fault.stem) {
        in_fanout[fault.node] = epoch;
        region.push_back(fault.node);
    } else {
        for (const Site &site : fault.sites) {
            int out = circuit.gates[site.gate].out;
            if (in_fanout[out] != epoch) { in_fanout[out] = epoch; region.push_back(out); }
        }
    }
    for (size_t index = 0; index < region.size(); ++index)
        for (int gate : circuit.fanout[region[index]]) {
            int out = circuit.gates[gate].out;
            if (in_fanout[out] != epoch) { in_fanout[out] = epoch; region.push_back(out); }
        }
    std::vector<int> reached;
    for (int node : region)
        if (circuit.is_observe[node]) reached.push_back(node);
    if (reached.empty()) return SAT_UNSAT;

    // Keep the nearest observe points, and the part of the fanout that reaches them
    if (observe_limit && reached.size() > observe_limit) {
        std::stable_sort(reached.begin(), reached.end(),
                         [](int a, int b) { return circuit.level[a] < circuit.level[b]; });
        reached.resize(observe_limit);
        int keep = ++work.epoch;
        std::vector<int> pending = reached;
        for (int node : reached) work.cone_mark[node] = keep;
        std::vector<int> kept;
        while (!pending.empty()) {
            int node = pending.back();
            pending.pop_back();
            kept.push_back(node);
            int gate = circuit.driver[node];
            if (gate < 0) continue;
            for (int input : circuit.gates[gate].inputs)
                if (in_fanout[input] == epoch && work.cone_mark[input] != keep) {
                    work.cone_mark[input] = keep;
                    pending.push_back(input);
                }
        }
        epoch = ++work.epoch;
        for (int node : kept) in_fanout[node] = epoch;
        region.swap(kept);
    }

    // Good cone: fanin of the fanout region
    std::vector<int> cone;
    std::vector<int> stack;
    for (int node : region) {
        if (in_cone[node] != epoch) { in_cone[node] = epoch; stack.push_back(node); }
        int gate = circuit.driver[node];
        if (gate >= 0)
            for (int input : circuit.gates[gate].inputs)
                if (in_cone[input] != epoch) { in_cone[input] = epoch; stack.push_back(input); }
    }
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        cone.push_back(node);
        int gate = circuit.driver[node];
        if (gate < 0) continue;
        for (int input : circuit.gates[gate].inputs)
            if (in_cone[input] != epoch) { in_cone[input] = epoch; stack.push_back(input); }
    }
    std::vector<int> cone_gates;
    for (int node : cone)
        if (circuit.driver[node] >= 0) cone_gates.push_back(circuit.driver[node]);
    std::sort(cone_gates.begin(), cone_gates.end());

    Encoder encoder;
    int t = encoder.truth;
    auto &good = work.good;
    auto &bad = work.bad;
    auto &input_variable = work.input_variable;
    for (int node : cone) {
        input_variable[node] = 0;
        if (circuit.driver[node] >= 0) continue;
        if (fixed_value[node] >= 0 && constrained) {
            good[node] = fixed_value[node] ? Rails{t, -t} : Rails{-t, t};
        } else if (unknown_node[node] && !two_valued) {
            good[node] = Rails{-t, -t};
        } else {
            int variable = encoder.fresh();
            input_variable[node] = variable;
            good[node] = Rails{variable, -variable};
        }
    }
    std::vector<Rails> operands;
    for (int index : cone_gates) {
        const Gate &gate = circuit.gates[index];
        operands.clear();
        for (int input : gate.inputs) operands.push_back(good[input]);
        good[gate.out] = encode_gate(encoder, gate, operands, two_valued);
    }
    Rails stuck = fault.value ? Rails{t, -t} : Rails{-t, t};
    for (int node : region) bad[node] = good[node];
    if (fault.stem) bad[fault.node] = stuck;
    for (int index : cone_gates) {
        const Gate &gate = circuit.gates[index];
        if (in_fanout[gate.out] != epoch) continue;
        if (fault.stem && gate.out == fault.node) continue;
        operands.clear();
        for (int input : gate.inputs) operands.push_back(in_fanout[input] == epoch ? bad[input] : good[input]);
        if (!fault.stem)
            for (const Site &site : fault.sites)
                if (site.gate == index) operands[site.position] = stuck;
        bad[gate.out] = encode_gate(encoder, gate, operands, two_valued);
    }

    // At least one observe point differs with both values known
    // Tseitin clauses first, since the solver takes one clause at a time
    std::vector<int> differ;
    for (int node : reached) {
        differ.push_back(encoder.conjunction(good[node].one, bad[node].zero));
        differ.push_back(encoder.conjunction(good[node].zero, bad[node].one));
    }
    for (int literal : differ) encoder.solver.add(literal);
    encoder.solver.add(0);
    encoder.solver.limit("conflicts", (int)conflict_limit);
    int result = encoder.solver.solve();
    if (result == 20) return SAT_UNSAT;
    if (result != 10) return SAT_ABORT;
    assignment.assign(circuit.inputs.size(), -1);
    for (size_t index = 0; index < circuit.inputs.size(); ++index) {
        int node = circuit.inputs[index];
        if (in_cone[node] != epoch) continue;
        int variable = input_variable[node];
        if (variable) assignment[index] = encoder.solver.val(variable) > 0 ? 1 : 0;
    }
    return SAT_FOUND;
}

static void write_results(const char *path) {
    FILE *file = std::fopen(path, "w");
    for (size_t index = 0; index < faults.size(); ++index)
        std::fprintf(file, "%d %s %ld\n", faults[index].id, class_name[outcome[index].cls],
                     outcome[index].cls == POSSIBLE ? outcome[index].possible_pattern : outcome[index].pattern);
    std::fclose(file);
}

static void write_patterns(const char *path) {
    FILE *file = std::fopen(path, "w");
    std::vector<Pair> good;
    for (size_t first = 0; first < patterns.size(); first += 64) {
        size_t count = std::min<size_t>(64, patterns.size() - first);
        good_simulation(patterns, first, count, good);
        for (size_t pattern = 0; pattern < count; ++pattern) {
            std::string inputs(circuit.inputs.size(), '0');
            for (size_t index = 0; index < circuit.inputs.size(); ++index)
                if (patterns[first + pattern][index >> 6] >> (index & 63) & 1) inputs[index] = '1';
            std::string observed(circuit.observe.size(), 'X');
            for (size_t index = 0; index < circuit.observe.size(); ++index) {
                const Pair &value = good[circuit.observe[index]];
                if (value.one >> pattern & 1) observed[index] = '1';
                else if (value.zero >> pattern & 1) observed[index] = '0';
            }
            std::fprintf(file, "%zu %s %s\n", first + pattern, inputs.c_str(), observed.c_str());
        }
    }
    std::fclose(file);
}

int main(int argc, char **argv) {
    const char *frame_path = nullptr, *results_path = nullptr, *patterns_path = nullptr, *dump_path = nullptr;
    bool stop_after_random = false;
    int debug_fault = -1;
    int random_blocks = 64, stall_blocks = 8;
    long stall_hits = 8;
    for (int index = 1; index < argc; ++index) {
        std::string option = argv[index];
        auto next = [&]() { return argv[++index]; };
        if (option == "--frame") frame_path = next();
        else if (option == "--results") results_path = next();
        else if (option == "--patterns") patterns_path = next();
        else if (option == "--threads") threads = std::atoi(next());
        else if (option == "--seed") seed = std::strtoull(next(), nullptr, 10);
        else if (option == "--random-blocks") random_blocks = std::atoi(next());
        else if (option == "--conflicts") conflict_limit = std::atol(next());
        else if (option == "--hard-conflicts") hard_conflict_limit = std::atol(next());
        else if (option == "--dump-random") dump_path = next();
        else if (option == "--observe-limit") observe_limit = std::atoi(next());
        else if (option == "--stall-hits") stall_hits = std::atol(next());
        else if (option == "--debug-fault") debug_fault = std::atoi(next());
        else if (option == "--stop-after-random") stop_after_random = true;
        else {
            std::fprintf(stderr, "engine: unknown option %s\n", option.c_str());
            return 2;
        }
    }
    if (!frame_path || !results_path || !patterns_path) {
        std::fprintf(stderr, "engine: --frame, --results and --patterns are needed\n");
        return 2;
    }
    read_frame(frame_path);
    if (debug_fault >= 0) {
        fixed_value.assign(circuit.node_count, -1);
        for (auto &entry : circuit.fixed) fixed_value[entry.first] = entry.second;
        unknown_node.assign(circuit.node_count, 0);
        for (int node : circuit.unknown) unknown_node[node] = 1;
        Workspace work;
        for (size_t index = 0; index < faults.size(); ++index) {
            if (faults[index].id != debug_fault) continue;
            for (int mode = 0; mode < 3; ++mode)
                for (size_t limit : {size_t(8), size_t(0)}) {
                    std::vector<signed char> assignment;
                    SatResult found = solve_fault(faults[index], (Mode)mode, limit, assignment, work);
                    std::printf("engine: fault %d mode %d limit %zu result %d\n", debug_fault, mode, limit, (int)found);
                }
        }
        return 0;
    }
    input_words = (int)((circuit.inputs.size() + 63) / 64);
    std::printf("engine: %d nodes, %zu gates, %zu inputs, %zu observe points, %zu faults, %d levels\n",
                circuit.node_count, circuit.gates.size(), circuit.inputs.size(), circuit.observe.size(),
                faults.size(), circuit.max_level);
    std::fflush(stdout);
    fixed_value.assign(circuit.node_count, -1);
    for (auto &entry : circuit.fixed) fixed_value[entry.first] = entry.second;
    unknown_node.assign(circuit.node_count, 0);
    for (int node : circuit.unknown) unknown_node[node] = 1;
    outcome.assign(faults.size(), Outcome());

    // Random patterns, kept where they detect a new fault
    Random random(seed);
    std::vector<int> open;
    for (size_t index = 0; index < faults.size(); ++index) {
        if (faults[index].passive) outcome[index].cls = KEPT;
        else open.push_back((int)index);
    }
    int quiet = 0;
    for (int block = 0; block < random_blocks && !open.empty() && quiet < stall_blocks; ++block) {
        size_t first = patterns.size();
        for (int pattern = 0; pattern < 64; ++pattern) patterns.push_back(random_pattern(random));
        std::vector<long> hit;
        simulate_block(first, 64, open, hit, nullptr, false);
        std::vector<char> useful(64, 0);
        std::vector<int> still;
        long found = 0;
        for (size_t index = 0; index < open.size(); ++index) {
            if (hit[index] >= 0) {
                outcome[open[index]].cls = DETECTED;
                outcome[open[index]].pattern = hit[index];
                useful[hit[index] - first] = 1;
                ++found;
            } else {
                still.push_back(open[index]);
            }
        }
        open.swap(still);
        quiet = found < stall_hits ? quiet + 1 : 0;
        std::printf("engine: random block %d, %ld detected, %zu left\n", block, found, open.size());
        std::fflush(stdout);
    }
    // Drop random patterns that detected nothing first, renumbering the detections
    {
        std::vector<long> renumber(patterns.size(), -1);
        std::vector<std::vector<Word>> kept;
        std::vector<char> useful(patterns.size(), 0);
        for (auto &entry : outcome)
            if (entry.cls == DETECTED) useful[entry.pattern] = 1;
        for (size_t index = 0; index < patterns.size(); ++index)
            if (useful[index]) { renumber[index] = (long)kept.size(); kept.push_back(patterns[index]); }
        for (auto &entry : outcome)
            if (entry.cls == DETECTED) entry.pattern = renumber[entry.pattern];
        patterns.swap(kept);
        care.assign(patterns.size(), std::vector<Word>(input_words, ALL));
        pool_start = patterns.size();
        std::printf("engine: %zu random patterns kept\n", patterns.size());
    }
    if (dump_path) {
        FILE *file = std::fopen(dump_path, "w");
        for (int fault : open) std::fprintf(file, "%d\n", faults[fault].id);
        std::fclose(file);
        if (stop_after_random) return 0;
    }

    // Structurally untestable faults that no pattern detects even with the protocol's inputs free are redundant
    {
        std::vector<int> list;
        for (size_t index = 0; index < faults.size(); ++index)
            if (faults[index].prove) list.push_back((int)index);
        std::vector<SatResult> result(list.size());
        std::vector<std::thread> workers;
        std::atomic<size_t> next_job(0);
        for (int worker = 0; worker < threads; ++worker) {
            workers.emplace_back([&]() {
                Workspace work;
                for (size_t job = next_job++; job < list.size(); job = next_job++) {
                    std::vector<signed char> unused;
                    result[job] = solve_fault(faults[list[job]], UNCONSTRAINED, 0, unused, work);
                }
            });
        }
        for (auto &worker : workers) worker.join();
        long redundant = 0;
        for (size_t job = 0; job < list.size(); ++job)
            if (result[job] == SAT_UNSAT) {
                outcome[list[job]].cls = REDUNDANT;
                ++redundant;
            }
        std::printf("engine: %ld of %zu structurally untestable faults are redundant\n", redundant, list.size());
    }

    // Deterministic patterns for the faults left
    long unsat = 0, aborted = 0, generated = 0, mismatched = 0, retried = 0;
    std::vector<char> second_pass(faults.size(), 0);
    size_t cursor = 0;
    const size_t batch_size = 128;
    for (int phase = 0; phase < 2; ++phase) {
    // The second phase gives the aborted faults a larger conflict limit
    if (phase == 1) {
        long retry = 0;
        for (size_t index = 0; index < faults.size(); ++index)
            if (outcome[index].cls == ABORTED) {
                outcome[index].cls = UNDECIDED;
                open.push_back((int)index);
                ++retry;
            }
        conflict_limit = hard_conflict_limit;
        aborted = 0;
        std::printf("engine: %ld aborted faults again with %ld conflicts\n", retry, conflict_limit);
    }
    while (cursor < open.size()) {
        std::vector<int> batch;
        while (cursor < open.size() && batch.size() < batch_size) {
            int fault = open[cursor++];
            if (outcome[fault].cls == UNDECIDED) batch.push_back(fault);
        }
        if (batch.empty()) break;
        std::vector<SatResult> result(batch.size());
        std::vector<std::vector<signed char>> assignment(batch.size());
        std::vector<std::thread> workers;
        std::atomic<size_t> next_job(0);
        for (int worker = 0; worker < threads; ++worker) {
            workers.emplace_back([&]() {
                Workspace work;
                for (size_t job = next_job++; job < batch.size(); job = next_job++) {
                    const Fault &fault = faults[batch[job]];
                    Mode mode = second_pass[batch[job]] ? THREE_VALUED : TWO_VALUED;
                    SatResult found = solve_fault(fault, mode, observe_limit, assignment[job], work);
                    if (found != SAT_FOUND) found = solve_fault(fault, mode, 0, assignment[job], work);
                    result[job] = found;
                    if (found == SAT_UNSAT) {
                        std::vector<signed char> unused;
                        SatResult free_result = solve_fault(fault, UNCONSTRAINED, 0, unused, work);
                        outcome[batch[job]].cls = free_result == SAT_UNSAT ? REDUNDANT
                                                  : free_result == SAT_FOUND ? UNTESTABLE : ABORTED;
                    } else if (found == SAT_ABORT) {
                        outcome[batch[job]].cls = ABORTED;
                    }
                }
            });
        }
        for (auto &worker : workers) worker.join();
        // Merge each test cube into the first open pattern whose assigned inputs agree with it
        // Unassigned inputs stay unknown until the end, so that later cubes can still use them.
        std::vector<int> owner;
        std::vector<size_t> touched;
        for (size_t job = 0; job < batch.size(); ++job) {
            if (result[job] == SAT_UNSAT) ++unsat;
            if (result[job] == SAT_ABORT) ++aborted;
            if (result[job] != SAT_FOUND) continue;
            std::vector<Word> cube_care(input_words, 0), cube_value(input_words, 0);
            for (size_t index = 0; index < circuit.inputs.size(); ++index) {
                if (assignment[job][index] < 0) continue;
                Word bit = Word(1) << (index & 63);
                cube_care[index >> 6] |= bit;
                if (assignment[job][index]) cube_value[index >> 6] |= bit;
            }
            size_t start = std::max(pool_start, patterns.size() > pool_size ? patterns.size() - pool_size : 0);
            size_t target = patterns.size();
            for (size_t candidate = start; candidate < patterns.size(); ++candidate) {
                bool clash = false;
                for (int word = 0; word < input_words && !clash; ++word)
                    clash = (care[candidate][word] & cube_care[word] & (patterns[candidate][word] ^ cube_value[word])) != 0;
                if (!clash) { target = candidate; break; }
            }
            if (target == patterns.size()) {
                patterns.push_back(cube_value);
                care.push_back(cube_care);
            } else {
                for (int word = 0; word < input_words; ++word) {
                    care[target][word] |= cube_care[word];
                    patterns[target][word] |= cube_value[word];
                }
            }
            if (std::find(touched.begin(), touched.end(), target) == touched.end()) touched.push_back(target);
            owner.push_back(batch[job]);
            ++generated;
        }
        if (touched.empty()) continue;
        std::sort(touched.begin(), touched.end());
        // Fault simulation of the changed patterns against every open fault
        std::vector<int> targets;
        for (int fault : open)
            if (outcome[fault].cls == UNDECIDED) targets.push_back(fault);
        for (size_t start = 0; start < touched.size(); start += 64) {
            std::vector<size_t> ids(touched.begin() + start, touched.begin() + std::min(touched.size(), start + 64));
            std::vector<long> hit;
            simulate_set(ids, targets, hit, nullptr, false);
            std::vector<int> still;
            for (size_t index = 0; index < targets.size(); ++index) {
                if (hit[index] >= 0) {
                    outcome[targets[index]].cls = DETECTED;
                    outcome[targets[index]].pattern = hit[index];
                } else {
                    still.push_back(targets[index]);
                }
            }
            targets.swap(still);
        }
        // A two-valued test can lean on an unknown; such faults get a three-valued test next
        for (int fault : owner)
            if (outcome[fault].cls != DETECTED) {
                if (!second_pass[fault]) {
                    second_pass[fault] = 1;
                    open.push_back(fault);
                    ++retried;
                } else {
                    ++mismatched;
                    outcome[fault].cls = NOT_DETECTED;
                }
            }
        std::printf("engine: test generation %zu of %zu, %ld tests in %zu patterns, %ld unsatisfiable, %ld aborted, "
                    "%ld retried\n", cursor, open.size(), generated, patterns.size(), unsat, aborted, retried);
        std::fflush(stdout);
    }
    }
    if (mismatched) std::printf("engine: %ld generated patterns missed their own fault in simulation\n", mismatched);

    // Fill the inputs that no test assigned
    for (size_t index = pool_start; index < patterns.size(); ++index) {
        Random fill(seed * 1000003ull + (Word)index);
        std::vector<Word> noise = random_pattern(fill);
        for (int word = 0; word < input_words; ++word)
            patterns[index][word] = (patterns[index][word] & care[index][word]) | (noise[word] & ~care[index][word]);
    }
    care.clear();

    // Reverse-order compaction
    std::vector<int> detected;
    for (size_t index = 0; index < faults.size(); ++index)
        if (outcome[index].cls == DETECTED) detected.push_back((int)index);
    std::vector<char> keep(patterns.size(), 0);
    {
        std::vector<int> targets = detected;
        size_t end = patterns.size();
        while (end > 0 && !targets.empty()) {
            size_t start = end >= 64 ? end - 64 : 0;
            std::vector<long> hit;
            simulate_block(start, end - start, targets, hit, nullptr, true);
            std::vector<int> still;
            for (size_t index = 0; index < targets.size(); ++index) {
                if (hit[index] >= 0) keep[hit[index]] = 1;
                else still.push_back(targets[index]);
            }
            targets.swap(still);
            end = start;
        }
        if (!targets.empty()) {
            std::printf("engine: compaction lost %zu faults\n", targets.size());
            return 1;
        }
        std::vector<std::vector<Word>> kept;
        for (size_t index = 0; index < patterns.size(); ++index)
            if (keep[index]) kept.push_back(patterns[index]);
        std::printf("engine: compaction kept %zu of %zu patterns\n", kept.size(), patterns.size());
        patterns.swap(kept);
    }

    // Final pass: first detecting pattern of every fault, and possible detections
    long contradictions = 0;
    {
        std::vector<int> targets;
        for (size_t index = 0; index < faults.size(); ++index) {
            Class cls = outcome[index].cls;
            if (cls == DETECTED || cls == UNDECIDED || cls == NOT_DETECTED || cls == ABORTED || cls == UNTESTABLE ||
                cls == REDUNDANT || cls == KEPT) {
                targets.push_back((int)index);
                outcome[index].pattern = -1;
            }
        }
        std::vector<char> was_detected(faults.size(), 0);
        for (int index : detected) was_detected[index] = 1;
        std::vector<long> possible_at(faults.size(), -1);
        for (size_t start = 0; start < patterns.size(); start += 64) {
            size_t count = std::min<size_t>(64, patterns.size() - start);
            std::vector<long> hit, possible;
            simulate_block(start, count, targets, hit, &possible, false);
            std::vector<int> still;
            for (size_t index = 0; index < targets.size(); ++index) {
                int fault = targets[index];
                if (possible[index] >= 0 && possible_at[fault] < 0) possible_at[fault] = possible[index];
                if (hit[index] >= 0) {
                    Class cls = outcome[fault].cls;
                    if (cls == UNTESTABLE || cls == REDUNDANT || cls == KEPT) {
                        std::printf("engine: fault %d, proved untestable, is detected by pattern %ld\n", faults[fault].id,
                                    hit[index]);
                        ++contradictions;
                    }
                    outcome[fault].cls = DETECTED;
                    outcome[fault].pattern = hit[index];
                } else {
                    still.push_back(fault);
                }
            }
            targets.swap(still);
        }
        for (int fault : targets) {
            if (was_detected[fault]) {
                std::printf("engine: fault %d lost its detection\n", faults[fault].id);
                return 1;
            }
            if (outcome[fault].cls == UNDECIDED) outcome[fault].cls = NOT_DETECTED;
            // A possible detection outranks a proof that no pattern detects the fault for certain
            if (possible_at[fault] >= 0) {
                outcome[fault].cls = POSSIBLE;
                outcome[fault].possible_pattern = possible_at[fault];
            }
        }
    }
    if (contradictions) std::printf("engine: %ld contradictions between proofs and simulation\n", contradictions);
    long counts[8] = {0};
    for (auto &entry : outcome) counts[entry.cls]++;
    std::printf("engine: %zu patterns; DS %ld, PT %ld, UR %ld, AU %ld, AB %ld, ND %ld\n", patterns.size(),
                counts[DETECTED], counts[POSSIBLE], counts[REDUNDANT], counts[UNTESTABLE], counts[ABORTED],
                counts[NOT_DETECTED] + counts[UNDECIDED]);
    write_results(results_path);
    write_patterns(patterns_path);
    return contradictions ? 1 : 0;
}
