// =============================================================================
// stuck_at_sim.cpp         Bit-parallel stuck-at fault simulation
// =============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

using std::string;
using std::vector;
typedef uint64_t Word;

constexpr int WORDS = 4;
constexpr int PATTERNS = 64 * WORDS;
constexpr Word ALL = ~Word(0);

// -----------------------------------------------------------------------------
// Circuit
// -----------------------------------------------------------------------------

struct Literal {
    int position;
    int polarity;
};

struct Function {
    vector<vector<Literal>> ones;
    vector<vector<Literal>> zeros;
};

struct Fault {
    int stuck;
    int stem;
    int launch = -1;
    vector<std::pair<int, int>> branches;
    bool detected = false;
};

struct Circuit {
    vector<Function> functions;
    vector<char> kind;
    vector<int> function;
    vector<vector<int>> fanin;
    vector<vector<int>> fanout;
    vector<int> level;
    vector<int> order;
    vector<char> observed;
    vector<Fault> faults;
    int levels = 0;
};

static void fail(const string &message) {
    std::cerr << "stuck_at_sim: " << message << std::endl;
    std::exit(2);
}

static vector<vector<Literal>> read_cubes(std::istream &in, int inputs) {
    int count;
    in >> count;
    vector<vector<Literal>> cubes(count);
    for (int cube = 0; cube < count; ++cube) {
        unsigned care, value;
        in >> care >> value;
        for (int position = 0; position < inputs; ++position)
            if ((care >> position) & 1)
                cubes[cube].push_back({position, int((value >> position) & 1)});
    }
    return cubes;
}

static Circuit read_circuit(const string &path) {
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    Circuit circuit;
    string word;
    int nodes, functions, faults, observes;
    in >> word >> nodes >> functions >> faults >> observes;
    if (word != "circuit") fail("no circuit header in " + path);

    for (int index = 0; index < functions; ++index) {
        int inputs;
        in >> word >> inputs;
        if (word != "F") fail("bad function line");
        Function function;
        function.ones = read_cubes(in, inputs);
        function.zeros = read_cubes(in, inputs);
        circuit.functions.push_back(function);
    }

    circuit.kind.resize(nodes);
    circuit.function.assign(nodes, -1);
    circuit.fanin.resize(nodes);
    circuit.fanout.resize(nodes);
    for (int node = 0; node < nodes; ++node) {
        string kind;
        in >> word >> kind;
        if (word != "N") fail("bad node line");
        circuit.kind[node] = kind[0];
        if (kind == "G") {
            int count;
            in >> circuit.function[node] >> count;
            circuit.fanin[node].resize(count);
            for (int &source : circuit.fanin[node]) {
                in >> source;
                circuit.fanout[source].push_back(node);
            }
        }
    }

    circuit.observed.assign(nodes, 0);
    in >> word;
    if (word != "O") fail("bad observe line");
    for (int index = 0; index < observes; ++index) {
        int node;
        in >> node;
        circuit.observed[node] = 1;
    }

    for (int index = 0; index < faults; ++index) {
        Fault fault;
        int count;
        in >> word >> fault.stuck >> fault.stem;
        if (word == "L") in >> fault.launch;
        else if (word != "T") fail("bad fault line");
        in >> count;
        fault.branches.resize(count);
        for (auto &branch : fault.branches) in >> branch.first >> branch.second;
        circuit.faults.push_back(fault);
    }
    if (!in) fail("truncated circuit file " + path);

    // Levels in topological order
    vector<int> waiting(nodes);
    circuit.level.assign(nodes, 0);
    for (int node = 0; node < nodes; ++node) {
        waiting[node] = int(circuit.fanin[node].size());
        if (!waiting[node]) circuit.order.push_back(node);
    }
    for (size_t head = 0; head < circuit.order.size(); ++head) {
        int node = circuit.order[head];
        for (int target : circuit.fanout[node]) {
            circuit.level[target] = std::max(circuit.level[target], circuit.level[node] + 1);
            if (--waiting[target] == 0) circuit.order.push_back(target);
        }
    }
    if (int(circuit.order.size()) != nodes) fail("combinational loop");
    for (int node = 0; node < nodes; ++node) circuit.levels = std::max(circuit.levels, circuit.level[node] + 1);
    return circuit;
}

// -----------------------------------------------------------------------------
// Simulation
// -----------------------------------------------------------------------------

struct Simulator {
    const Circuit &circuit;
    vector<Word> good_one, good_zero, one, zero;
    vector<char> queued;
    vector<int> touched;
    vector<vector<int>> buckets;
    uint64_t random_state;

    Simulator(const Circuit &circuit, uint64_t seed)
        : circuit(circuit), good_one(circuit.kind.size() * WORDS), good_zero(circuit.kind.size() * WORDS),
          one(circuit.kind.size() * WORDS), zero(circuit.kind.size() * WORDS), queued(circuit.kind.size(), 0),
          buckets(circuit.levels), random_state(seed * 0x9E3779B97F4A7C15ull + 1) {}

    Word next() {
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        return random_state * 0x2545F4914F6CDD1Dull;
    }

    // Rails of a gate from the current values, one input optionally forced
    void evaluate(int node, int forced, int stuck, Word *out_one, Word *out_zero) const {
        const Function &function = circuit.functions[circuit.function[node]];
        const vector<int> &fanin = circuit.fanin[node];
        for (int rail = 0; rail < 2; ++rail) {
            const auto &cubes = rail == 0 ? function.ones : function.zeros;
            Word *out = rail == 0 ? out_one : out_zero;
            for (int w = 0; w < WORDS; ++w) out[w] = 0;
            for (const auto &cube : cubes) {
                Word term[WORDS];
                for (int w = 0; w < WORDS; ++w) term[w] = ALL;
                for (const Literal &literal : cube) {
                    if (literal.position == forced) {
                        if (literal.polarity != stuck)
                            for (int w = 0; w < WORDS; ++w) term[w] = 0;
                        continue;
                    }
                    const Word *source = (literal.polarity ? one.data() : zero.data()) +
                                         size_t(fanin[literal.position]) * WORDS;
                    for (int w = 0; w < WORDS; ++w) term[w] &= source[w];
                }
                for (int w = 0; w < WORDS; ++w) out[w] |= term[w];
            }
        }
    }

    void randomize() {
        for (size_t node = 0; node < circuit.kind.size(); ++node) {
            Word *o = &one[node * WORDS], *z = &zero[node * WORDS];
            for (int w = 0; w < WORDS; ++w) {
                switch (circuit.kind[node]) {
                case 'I': o[w] = next(); z[w] = ~o[w]; break;
                case '1': o[w] = ALL; z[w] = 0; break;
                case '0': o[w] = 0; z[w] = ALL; break;
                default: o[w] = 0; z[w] = 0; break;
                }
            }
        }
    }

    void good() {
        for (int node : circuit.order)
            if (circuit.kind[node] == 'G')
                evaluate(node, -1, 0, &one[size_t(node) * WORDS], &zero[size_t(node) * WORDS]);
        good_one = one;
        good_zero = zero;
    }

    void push(int node) {
        for (int target : circuit.fanout[node])
            if (!queued[target]) {
                queued[target] = 1;
                buckets[circuit.level[target]].push_back(target);
            }
    }

    // Sets a node's faulty rails and returns the detection words it adds
    bool change(int node, const Word *new_one, const Word *new_zero, Word *detect) {
        size_t base = size_t(node) * WORDS;
        bool differs = false;
        for (int w = 0; w < WORDS; ++w)
            if (new_one[w] != good_one[base + w] || new_zero[w] != good_zero[base + w]) differs = true;
        if (!differs) return false;
        for (int w = 0; w < WORDS; ++w) {
            one[base + w] = new_one[w];
            zero[base + w] = new_zero[w];
        }
        touched.push_back(node);
        if (circuit.observed[node])
            for (int w = 0; w < WORDS; ++w)
                detect[w] |= (good_one[base + w] & new_zero[w]) | (good_zero[base + w] & new_one[w]);
        return true;
    }

    // Detection words of one fault against the current good values. A
    // transition fault counts only in the patterns whose launch node holds
    // the stuck value before the capture frame.
    void fault(const Fault &fault, const Word *patterns, Word *detect) {
        for (int w = 0; w < WORDS; ++w) detect[w] = 0;
        Word valid[WORDS];
        bool active = false;
        for (int w = 0; w < WORDS; ++w) {
            valid[w] = patterns[w];
            if (fault.launch >= 0) {
                size_t base = size_t(fault.launch) * WORDS + w;
                valid[w] &= fault.stuck ? good_one[base] : good_zero[base];
            }
            active |= valid[w] != 0;
        }
        if (!active) return;
        Word forced_one[WORDS], forced_zero[WORDS];
        if (fault.stem >= 0) {
            for (int w = 0; w < WORDS; ++w) {
                forced_one[w] = fault.stuck ? ALL : 0;
                forced_zero[w] = fault.stuck ? 0 : ALL;
            }
            if (change(fault.stem, forced_one, forced_zero, detect)) push(fault.stem);
        }
        for (const auto &branch : fault.branches) {
            evaluate(branch.first, branch.second, fault.stuck, forced_one, forced_zero);
            if (change(branch.first, forced_one, forced_zero, detect)) push(branch.first);
        }
        bool found = false;
        for (int w = 0; w < WORDS; ++w) found |= (detect[w] & valid[w]) != 0;
        for (int level = 0; level < circuit.levels && !found; ++level) {
            auto &bucket = buckets[level];
            for (size_t index = 0; index < bucket.size(); ++index) {
                int node = bucket[index];
                evaluate(node, -1, 0, forced_one, forced_zero);
                if (change(node, forced_one, forced_zero, detect)) push(node);
            }
            for (int w = 0; w < WORDS; ++w) found |= (detect[w] & valid[w]) != 0;
        }
        for (auto &bucket : buckets) {
            for (int node : bucket) queued[node] = 0;
            bucket.clear();
        }
        for (int node : touched) {
            size_t base = size_t(node) * WORDS;
            for (int w = 0; w < WORDS; ++w) {
                one[base + w] = good_one[base + w];
                zero[base + w] = good_zero[base + w];
            }
        }
        touched.clear();
        for (int w = 0; w < WORDS; ++w) detect[w] &= valid[w];
    }

    // Faults dropped by the current patterns; marks the first detecting
    // pattern of each in kept
    int drop(vector<Fault> &faults, const Word *valid, Word *kept, vector<int> *detected) {
        int count = 0;
        for (size_t index = 0; index < faults.size(); ++index) {
            if (faults[index].detected) continue;
            Word detect[WORDS];
            fault(faults[index], valid, detect);
            for (int w = 0; w < WORDS; ++w)
                if (detect[w]) {
                    kept[w] |= detect[w] & (~detect[w] + 1);
                    faults[index].detected = true;
                    ++count;
                    if (detected) detected->push_back(int(index));
                    break;
                }
        }
        return count;
    }
};

static int popcount(const Word *words) {
    int count = 0;
    for (int w = 0; w < WORDS; ++w) count += __builtin_popcountll(words[w]);
    return count;
}

// -----------------------------------------------------------------------------
// Main
// -----------------------------------------------------------------------------

int main(int argc, char **argv) {
    if (argc != 5) fail("usage: stuck_at_sim CIRCUIT MAX_PATTERNS SEED IDLE_PATTERNS");
    Circuit circuit = read_circuit(argv[1]);
    long limit = std::atol(argv[2]);
    uint64_t seed = std::strtoull(argv[3], nullptr, 10);
    long idle_limit = std::atol(argv[4]);
    Simulator simulator(circuit, seed);

    // Random patterns until the limit or a long run without a detection
    vector<Fault> &faults = circuit.faults;
    Word valid[WORDS];
    for (int w = 0; w < WORDS; ++w) valid[w] = ALL;
    long patterns = 0, idle = 0, kept = 0;
    while (patterns < limit && idle < idle_limit) {
        simulator.randomize();
        simulator.good();
        Word used[WORDS] = {0};
        int found = simulator.drop(faults, valid, used, nullptr);
        patterns += PATTERNS;
        kept += popcount(used);
        idle = found ? 0 : idle + PATTERNS;
    }
    string status(faults.size(), '0');
    for (size_t index = 0; index < faults.size(); ++index)
        if (faults[index].detected) status[index] = '1';
    std::cout << "random " << patterns << " " << kept << "\n" << "status " << status << std::endl;

    // Solver patterns: NODE:BIT pairs a line, other inputs random
    string line;
    while (std::getline(std::cin, line)) {
        std::istringstream command(line);
        string word, path;
        long count;
        command >> word;
        if (word == "quit") break;
        if (word != "sim") fail("unknown command " + word);
        command >> path >> count;
        std::ifstream in(path);
        if (!in) fail("cannot open " + path);
        vector<vector<std::pair<int, int>>> cubes;
        string pattern;
        while (std::getline(in, pattern)) {
            std::istringstream fields(pattern);
            vector<std::pair<int, int>> cube;
            string field;
            while (fields >> field) {
                size_t colon = field.find(':');
                int node = std::atoi(field.substr(0, colon).c_str());
                if (node < 0 || size_t(node) >= circuit.kind.size() || circuit.kind[node] != 'I')
                    fail("pattern sets node " + field + ", which is no free input");
                cube.push_back({node, std::atoi(field.substr(colon + 1).c_str())});
            }
            cubes.push_back(cube);
        }
        if (long(cubes.size()) != count) fail("pattern file " + path + " holds a different count");

        vector<int> detected;
        long used_total = 0;
        for (size_t first = 0; first < cubes.size(); first += PATTERNS) {
            simulator.randomize();
            Word mask[WORDS] = {0};
            for (size_t slot = 0; slot < PATTERNS && first + slot < cubes.size(); ++slot) {
                int w = int(slot / 64);
                Word bit = Word(1) << (slot % 64);
                mask[w] |= bit;
                for (const auto &assignment : cubes[first + slot]) {
                    size_t base = size_t(assignment.first) * WORDS + w;
                    if (assignment.second) {
                        simulator.one[base] |= bit;
                        simulator.zero[base] &= ~bit;
                    } else {
                        simulator.one[base] &= ~bit;
                        simulator.zero[base] |= bit;
                    }
                }
            }
            simulator.good();
            Word used[WORDS] = {0};
            simulator.drop(faults, mask, used, &detected);
            used_total += popcount(used);
        }
        std::cout << "detected " << used_total;
        for (int index : detected) std::cout << " " << index;
        std::cout << std::endl;
    }
    return 0;
}
