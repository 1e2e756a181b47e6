#include <algorithm>
#include <array>
#include <climits>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr int K = 2048;
constexpr int P = 1057;
constexpr int R = 20;
constexpr int WINDOWS = 64;
constexpr int PARTS = 4;
constexpr int MAX_ITER = 8;
// narrowed partition ports: chunks of a boundary value, decision word and statistics word
constexpr int BOUNDARY_CHUNKS = 5;
constexpr int RESULT_CHUNKS = 5;

[[noreturn]] void fail(const std::string &message)
{
    std::fprintf(stderr, "sccc_model: %s\n", message.c_str());
    std::exit(1);
}

// interleaver

struct Interleaver {
    int dither[128];
    int bank[128];
    int pi[K];

    Interleaver()
    {
        uint32_t x = 1;
        auto next = [&x]() {
            x = static_cast<uint32_t>((1103515245ULL * x + 12345ULL) & 0x7fffffffULL);
            return x;
        };
        int sigma[128];
        for (int i = 0; i < 128; ++i)
            sigma[i] = i;
        for (int i = 127; i >= 1; --i) {
            int j = static_cast<int>((next() >> 16) % static_cast<uint32_t>(i + 1));
            std::swap(sigma[i], sigma[j]);
        }
        for (int r = 0; r < 128; ++r) {
            int h = static_cast<int>((next() >> 16) & 15);
            dither[r] = (((sigma[r] - P * r) % 128 + 128) % 128) + 128 * h;
        }
        std::vector<int> seen(K, 0);
        for (int k = 0; k < K; ++k) {
            pi[k] = (P * k + dither[k % 128]) % K;
            seen[pi[k]]++;
        }
        for (int a = 0; a < K; ++a)
            if (seen[a] != 1)
                fail("interleaver is not a permutation");
        for (int r = 0; r < 128; ++r)
            bank[r] = (((P * r + dither[r]) % K) >> 5) & 3;
    }
};

const Interleaver &interleaver()
{
    static const Interleaver table;
    return table;
}

// prng: splitmix64 seeding, xoshiro256**

uint64_t splitmix64(uint64_t &x)
{
    uint64_t z = (x += 0x9e3779b97f4a7c15ULL);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    return z ^ (z >> 31);
}

struct Rng {
    uint64_t s[4];

    explicit Rng(uint64_t seed)
    {
        uint64_t x = seed;
        for (auto &word : s)
            word = splitmix64(x);
    }

    static uint64_t rotl(uint64_t v, int k) { return (v << k) | (v >> (64 - k)); }

    uint64_t next()
    {
        uint64_t result = rotl(s[1] * 5, 7) * 9;
        uint64_t t = s[1] << 17;
        s[2] ^= s[0];
        s[3] ^= s[1];
        s[1] ^= s[2];
        s[0] ^= s[3];
        s[2] ^= t;
        s[3] = rotl(s[3], 45);
        return result;
    }

    double uniform() { return static_cast<double>(next() >> 11) * 0x1.0p-53; }

    // Irwin-Hall sum of 12 uniforms: only additions, so results do not depend on the libm in use
    double gaussian()
    {
        double sum = 0.0;
        for (int i = 0; i < 12; ++i)
            sum += uniform();
        return sum - 6.0;
    }
};

// encoder and channel

struct Frame {
    std::vector<int> info;
    std::vector<int> llr;
};

std::vector<int> encode(const std::vector<int> &u)
{
    const Interleaver &il = interleaver();
    std::vector<int> x(2 * K);
    int m1 = u[K - 1], m2 = u[K - 2];
    for (int k = 0; k < K; ++k) {
        int c0 = u[k] ^ m1 ^ m2;
        int c1 = u[k] ^ m2;
        x[2 * il.pi[k]] = c0;
        x[2 * il.pi[k] + 1] = c1;
        m2 = m1;
        m1 = u[k];
    }
    std::vector<int> y(2 * K);
    int s1 = 0, s2 = 0;
    for (int n = 0; n < 2 * K; ++n) {
        int s = x[n] ^ s1 ^ s2;
        y[n] = s;
        s2 = s1;
        s1 = s;
    }
    return y;
}

int quantize(double received)
{
    double scaled = 8.0 * received;
    double rounded = scaled >= 0.0 ? std::floor(scaled + 0.5) : -std::floor(0.5 - scaled);
    if (rounded > 31.0)
        return 31;
    if (rounded < -31.0)
        return -31;
    return static_cast<int>(rounded);
}

Frame make_frame(uint64_t seed, int index, double ebn0_db)
{
    Rng rng((seed << 20) + static_cast<uint64_t>(index));
    Frame frame;
    frame.info.resize(K);
    for (int k = 0; k < K; ++k)
        frame.info[k] = static_cast<int>(rng.next() >> 63);
    std::vector<int> y = encode(frame.info);
    double sigma = std::pow(10.0, -ebn0_db / 20.0);
    frame.llr.resize(2 * K);
    for (int n = 0; n < 2 * K; ++n) {
        double noise = rng.gaussian();
        double received = (y[n] ? -1.0 : 1.0) + sigma * noise;
        frame.llr[n] = quantize(received);
    }
    return frame;
}

// trellises and arithmetic

using Metric = std::array<int, 4>;
const Metric EQUAL = {0, 0, 0, 0};
const Metric KNOWN = {0, -128, -128, -128};

struct InnerBranch {
    int next, x0, x1, y0, y1;
};
struct OuterBranch {
    int next, u, c0, c1;
};

struct Trellis {
    InnerBranch inner[4][4];
    OuterBranch outer[4][2];

    Trellis()
    {
        for (int state = 0; state < 4; ++state) {
            int s1 = state >> 1, s2 = state & 1;
            for (int in = 0; in < 4; ++in) {
                int x0 = in >> 1, x1 = in & 1;
                int sa = x0 ^ s1 ^ s2;
                int sb = x1 ^ sa ^ s1;
                inner[state][in] = {2 * sb + sa, x0, x1, sa, sb};
            }
            for (int u = 0; u < 2; ++u)
                outer[state][u] = {2 * u + s1, u, u ^ s1 ^ s2, u ^ s2};
        }
    }
};

const Trellis &trellis()
{
    static const Trellis table;
    return table;
}

int sat8(int v) { return std::min(127, std::max(-128, v)); }

Metric normalize(const int v[4])
{
    Metric m;
    for (int s = 0; s < 4; ++s)
        m[s] = sat8(v[s] - v[0]);
    return m;
}

int contrib(int bit, int llr) { return bit ? -llr : 0; }

int floor_div4(int v) { return v >= 0 ? v / 4 : -((-v + 3) / 4); }

int extrinsic(int diff, int apriori)
{
    int scaled = floor_div4(3 * (diff - apriori));
    return std::min(63, std::max(-63, scaled));
}

uint16_t pack_word(int ext0, int ext1, int parity)
{
    return static_cast<uint16_t>((parity << 15) | ((ext1 & 0x7f) << 8) | (parity << 7) | (ext0 & 0x7f));
}

int sext7(int v) { return (v & 0x40) ? (v & 0x7f) - 128 : (v & 0x7f); }

void unpack_word(uint16_t word, int parity, int &ext0, int &ext1)
{
    ext0 = (((word >> 7) & 1) == parity) ? sext7(word) : 0;
    ext1 = (((word >> 15) & 1) == parity) ? sext7(word >> 8) : 0;
}

uint32_t boundary_bits(const Metric &m)
{
    return static_cast<uint32_t>((m[1] & 0xff) | ((m[2] & 0xff) << 8) | ((m[3] & 0xff) << 16));
}

struct InnerStep {
    int la0, la1, lc0, lc1;
    int gamma(const InnerBranch &b) const
    {
        return contrib(b.x0, la0) + contrib(b.x1, la1) + contrib(b.y0, lc0) + contrib(b.y1, lc1);
    }
};

struct OuterStep {
    int lb0, lb1;
    int gamma(const OuterBranch &b) const { return contrib(b.c0, lb0) + contrib(b.c1, lb1); }
};

Metric inner_forward(const Metric &alpha, const InnerStep &step)
{
    int v[4] = {INT_MIN, INT_MIN, INT_MIN, INT_MIN};
    for (int s = 0; s < 4; ++s)
        for (const auto &b : trellis().inner[s])
            v[b.next] = std::max(v[b.next], alpha[s] + step.gamma(b));
    return normalize(v);
}

Metric inner_backward(const Metric &beta, const InnerStep &step)
{
    int v[4] = {INT_MIN, INT_MIN, INT_MIN, INT_MIN};
    for (int s = 0; s < 4; ++s)
        for (const auto &b : trellis().inner[s])
            v[s] = std::max(v[s], beta[b.next] + step.gamma(b));
    return normalize(v);
}

Metric outer_forward(const Metric &alpha, const OuterStep &step)
{
    int v[4] = {INT_MIN, INT_MIN, INT_MIN, INT_MIN};
    for (int s = 0; s < 4; ++s)
        for (const auto &b : trellis().outer[s])
            v[b.next] = std::max(v[b.next], alpha[s] + step.gamma(b));
    return normalize(v);
}

Metric outer_backward(const Metric &beta, const OuterStep &step)
{
    int v[4] = {INT_MIN, INT_MIN, INT_MIN, INT_MIN};
    for (int s = 0; s < 4; ++s)
        for (const auto &b : trellis().outer[s])
            v[s] = std::max(v[s], beta[b.next] + step.gamma(b));
    return normalize(v);
}

void inner_output(const Metric &alpha, const Metric &beta, const InnerStep &step, int &ext0, int &ext1)
{
    int best[2][2] = {{INT_MIN, INT_MIN}, {INT_MIN, INT_MIN}};
    for (int s = 0; s < 4; ++s)
        for (const auto &b : trellis().inner[s]) {
            int v = alpha[s] + step.gamma(b) + beta[b.next];
            best[0][b.x0] = std::max(best[0][b.x0], v);
            best[1][b.x1] = std::max(best[1][b.x1], v);
        }
    ext0 = extrinsic(best[0][0] - best[0][1], step.la0);
    ext1 = extrinsic(best[1][0] - best[1][1], step.la1);
}

void outer_output(const Metric &alpha, const Metric &beta, const OuterStep &step, int &ext0, int &ext1, int &app)
{
    int best[3][2] = {{INT_MIN, INT_MIN}, {INT_MIN, INT_MIN}, {INT_MIN, INT_MIN}};
    for (int s = 0; s < 4; ++s)
        for (const auto &b : trellis().outer[s]) {
            int v = alpha[s] + step.gamma(b) + beta[b.next];
            best[0][b.c0] = std::max(best[0][b.c0], v);
            best[1][b.c1] = std::max(best[1][b.c1], v);
            best[2][b.u] = std::max(best[2][b.u], v);
        }
    ext0 = extrinsic(best[0][0] - best[0][1], step.lb0);
    ext1 = extrinsic(best[1][0] - best[1][1], step.lb1);
    app = best[2][0] - best[2][1];
}

// decoder settings and results

// defaults are the CTRL values after reset
struct Settings {
    int max_iter = 8;
    int min_iter = 2;
    int threshold = 24;
    int early_en = 1;

    uint32_t ctrl() const
    {
        return static_cast<uint32_t>(max_iter | (min_iter << 4) | (threshold << 8) | (early_en << 16));
    }
};

Settings settings_from_ctrl(uint32_t ctrl)
{
    Settings s;
    s.max_iter = std::min(MAX_ITER, std::max(1, static_cast<int>(ctrl & 15)));
    s.min_iter = static_cast<int>((ctrl >> 4) & 15);
    s.threshold = static_cast<int>((ctrl >> 8) & 255);
    s.early_en = static_cast<int>((ctrl >> 16) & 1);
    return s;
}

struct IterationStat {
    int min_mag = 255;
    int sum_mag = 0;
    int bit_errors = -1;
};

struct FrameResult {
    uint32_t decisions[WINDOWS] = {};
    int iterations = 0;
    int early = 0;
    int min_mag = 0;
    int sum_mag = 0;
    long start = -1;
    long end = -1;
    long next_start = -1;
    long stall_cycles = 0;
    long same_cycle[2] = {};
    std::vector<IterationStat> per_iteration;

    long run_cycles() const { return end - start + 1; }
    uint64_t status() const
    {
        return (static_cast<uint64_t>(run_cycles() & 0xffff) << 48) | (static_cast<uint64_t>(iterations & 15) << 44) |
               (static_cast<uint64_t>(early & 1) << 40) | (static_cast<uint64_t>(min_mag & 0xff) << 32) |
               static_cast<uint64_t>(sum_mag & 0x7ffff);
    }
};

// cycle-level decoder

enum Kind { INNER_READ, OUTER_READ, INNER_WRITE, OUTER_WRITE };

enum Source { FROM_MEMORY, FROM_QUEUE, FROM_SAME_CYCLE };
const char *source_name[] = {"mem", "queue", "same"};

struct Request {
    Kind kind;
    int frame;
    int part;
    int tau;
    int step;
    int addr;
    uint16_t data;
    long t_cycle;
};

struct WriteRecord {
    long t_cycle = -1;
    long access = -1;
};

struct TraceLine {
    int tau;
    int part;
    int order;
    std::string text;
};

struct Window {
    int w = 0;
    int iteration = 0;
    Metric alpha_in[32];
    Metric alpha_out[32];
    InnerStep inner[32];
    OuterStep outer[32];
};

struct PendingEmission {
    int tau;
    Kind kind;
    int step;
    int addr;
    uint16_t data;
};

struct Partition {
    Window buffer[2];
    Metric alpha_in, alpha_out, beta_in, beta_out;
    std::deque<PendingEmission> writes;
    uint32_t decision_word[WINDOWS] = {};
    int stat_min[MAX_ITER + 1];
    int stat_sum[MAX_ITER + 1];
};

struct ReadResponse {
    uint16_t word = 0;
    long ready = -1;
};

struct FrameState {
    int index = 0;
    Settings settings;
    const Frame *input = nullptr;
    int parity = 0;
    int iterations = 0;
    int early = 0;
    FrameResult result;
    Partition part[PARTS];
    // a-priori words by forward step tau and partition
    std::vector<ReadResponse> inner_apriori[PARTS];
    std::vector<ReadResponse> outer_apriori[PARTS];
    // boundary values by iteration and window
    std::vector<std::array<Metric, WINDOWS>> a_in, a_out, b_in, b_out;
    std::vector<TraceLine> trace;

    int tau_end() const { return 512 * iterations + 34; }
};

struct Statistics {
    long reads[2][3] = {};
    long same_cycle_by_delay[2][16] = {};
    long stall_cycles = 0;
    long stall_by_queue[8] = {};
    long occupancy_hist[8][16] = {};
    long occupancy_cycles = 0;
    int min_response_slack = INT_MAX;
};

class Decoder {
  public:
    Decoder(int depth, FILE *trace) : depth_(depth), trace_(trace)
    {
        array_a_.assign(K, 0);
        array_b_.assign(K, 0);
        last_a_.assign(K, WriteRecord());
        last_b_.assign(K, WriteRecord());
    }

    std::vector<FrameResult> run(const std::vector<const Frame *> &frames, const std::vector<Settings> &settings);
    const Statistics &stats() const { return stats_; }

  private:
    int depth_;
    FILE *trace_;
    Statistics stats_;

    std::vector<uint16_t> array_a_, array_b_;
    std::vector<WriteRecord> last_a_, last_b_;
    std::deque<Request> read_queue_[4], write_queue_[4];
    std::map<long, std::vector<Request>> by_t_cycle_;
    std::vector<Request> inner_reads_next_;
    std::map<long, std::pair<int, int>> execute_at_;
    std::vector<std::unique_ptr<FrameState>> frames_;
    int vcnt_[8] = {};
    std::map<long, std::array<int, 8>> vcnt_history_;
    int parity_ = 0;

    void new_requests(const FrameState &f, int tau, int counts[8]) const;
    void execute(FrameState &f, int tau, long cycle);
    void forward_step(FrameState &f, int p, int tau, long cycle);
    void backward_step(FrameState &f, int p, int tau, long cycle);
    void emit(FrameState &f, int p, int tau, long cycle);
    void memory_cycle(long cycle);
    void resolve_read(const Request &req, long access);
    void trace_line(FrameState &f, int tau, int part, int order, const std::string &text);
    void flush_trace(FrameState &f);
    void statistics_done(FrameState &f, int iteration);
    Metric boundary(FrameState &f, int which, int w, int iteration);
};

void Decoder::new_requests(const FrameState &f, int tau, int counts[8]) const
{
    const Interleaver &il = interleaver();
    std::fill(counts, counts + 8, 0);
    int forward = tau + R;
    bool read_valid = forward >= 0 && forward < 512 * f.iterations;
    int backward = tau - 3;
    bool write_valid = backward >= 32 && backward < 512 * f.iterations + 32;
    for (int p = 0; p < PARTS; ++p) {
        if (read_valid)
            counts[il.bank[32 * p + (forward & 31)]]++;
        if (write_valid)
            counts[4 + il.bank[32 * p + 31 - (backward & 31)]]++;
    }
}

Metric Decoder::boundary(FrameState &f, int which, int w, int i)
{
    switch (which) {
    case 0: // inner alpha_0
        if (w == 0)
            return KNOWN;
        return i == 1 ? EQUAL : f.a_in[i - 1][w - 1];
    case 1: // outer alpha_0
        if (i == 1)
            return EQUAL;
        if (w >= 1)
            return f.a_out[i - 1][w - 1];
        return i >= 3 ? f.a_out[i - 2][63] : EQUAL;
    case 2: // inner beta_32
        return (i == 1 || w == 63) ? EQUAL : f.b_in[i - 1][w + 1];
    default: // outer beta_32
        if (i == 1)
            return EQUAL;
        return w <= 62 ? f.b_out[i - 1][w + 1] : f.b_out[i][0];
    }
}

std::string hex(uint64_t v, int digits)
{
    char buffer[32];
    std::snprintf(buffer, sizeof buffer, "%0*llx", digits, static_cast<unsigned long long>(v));
    return buffer;
}

void Decoder::trace_line(FrameState &f, int tau, int part, int order, const std::string &text)
{
    if (!trace_)
        return;
    std::ostringstream line;
    line << f.index << ' ' << tau << ' ' << part << ' ' << text;
    f.trace.push_back({tau, part, order, line.str()});
}

void Decoder::flush_trace(FrameState &f)
{
    if (!trace_)
        return;
    std::stable_sort(f.trace.begin(), f.trace.end(), [](const TraceLine &a, const TraceLine &b) {
        if (a.tau != b.tau)
            return a.tau < b.tau;
        if (a.part != b.part)
            return a.part < b.part;
        return a.order < b.order;
    });
    for (const auto &line : f.trace)
        std::fprintf(trace_, "%s\n", line.text.c_str());
    f.trace.clear();
}

void Decoder::forward_step(FrameState &f, int p, int tau, long cycle)
{
    int slot = tau >> 5, s = tau & 31;
    int i = slot / 16 + 1;
    int w = 4 * (slot % 16) + p;
    int j = 32 * w + s;
    Partition &part = f.part[p];
    Window &win = part.buffer[slot & 1];

    const ReadResponse &inner_word = f.inner_apriori[p][tau];
    const ReadResponse &outer_word = f.outer_apriori[p][tau];
    for (const ReadResponse *resp : {&inner_word, &outer_word}) {
        if (resp->ready < 0)
            fail("read response missing at step " + std::to_string(tau));
        int slack = static_cast<int>(cycle - resp->ready);
        stats_.min_response_slack = std::min(stats_.min_response_slack, slack);
        if (slack < 1)
            fail("read response for step " + std::to_string(tau) + " arrives too late");
    }

    if (s == 0) {
        win.w = w;
        win.iteration = i;
        part.alpha_in = boundary(f, 0, w, i);
        part.alpha_out = boundary(f, 1, w, i);
    }
    InnerStep in;
    unpack_word(inner_word.word, f.parity, in.la0, in.la1);
    in.lc0 = f.input->llr[2 * j];
    in.lc1 = f.input->llr[2 * j + 1];
    OuterStep out;
    unpack_word(outer_word.word, f.parity, out.lb0, out.lb1);
    win.inner[s] = in;
    win.outer[s] = out;
    win.alpha_in[s] = part.alpha_in;
    win.alpha_out[s] = part.alpha_out;
    part.alpha_in = inner_forward(part.alpha_in, in);
    part.alpha_out = outer_forward(part.alpha_out, out);

    if (s == 31) {
        f.a_in[i][w] = part.alpha_in;
        f.a_out[i][w] = part.alpha_out;
        uint64_t value = (static_cast<uint64_t>(boundary_bits(part.alpha_out)) << 24) | boundary_bits(part.alpha_in);
        // complete in the receiver's input register: chunks leave from cycle + 1, two registers on the way
        long arrival = cycle + BOUNDARY_CHUNKS + 2 - f.result.start;
        trace_line(f, tau, p, 6, "na " + std::to_string((w + 1) % 64) + " " + hex(value, 12) + " " + std::to_string(arrival));
    }
}

void Decoder::backward_step(FrameState &f, int p, int tau, long cycle)
{
    const Interleaver &il = interleaver();
    int slot = tau >> 5, s = tau & 31;
    Partition &part = f.part[p];
    Window &win = part.buffer[(slot - 1) & 1];
    int w = win.w, i = win.iteration;
    int b = 31 - s;
    int j = 32 * w + b;

    if (s == 0) {
        part.beta_in = boundary(f, 2, w, i);
        part.beta_out = boundary(f, 3, w, i);
    }
    int ie0, ie1, oe0, oe1, app;
    inner_output(win.alpha_in[b], part.beta_in, win.inner[b], ie0, ie1);
    outer_output(win.alpha_out[b], part.beta_out, win.outer[b], oe0, oe1, app);
    part.beta_in = inner_backward(part.beta_in, win.inner[b]);
    part.beta_out = outer_backward(part.beta_out, win.outer[b]);

    part.writes.push_back({tau + 3, INNER_WRITE, j, j, pack_word(ie0, ie1, f.parity)});
    part.writes.push_back({tau + 3, OUTER_WRITE, j, il.pi[j], pack_word(oe0, oe1, f.parity)});

    int decision = app < 0 ? 1 : 0;
    int mag = std::min(std::abs(app), 255);
    if (decision)
        part.decision_word[w] |= 1u << b;
    else
        part.decision_word[w] &= ~(1u << b);
    part.stat_min[i] = std::min(part.stat_min[i], mag);
    part.stat_sum[i] += mag;

    if (b == 0) {
        f.b_in[i][w] = part.beta_in;
        f.b_out[i][w] = part.beta_out;
        uint64_t value = (static_cast<uint64_t>(boundary_bits(part.beta_out)) << 24) | boundary_bits(part.beta_in);
        // the beta follows the alpha of the same step on the partition's lane
        bool alpha_first = tau < 512 * f.iterations;
        long arrival = cycle + (alpha_first ? 2 : 1) * BOUNDARY_CHUNKS + 2 - f.result.start;
        trace_line(f, tau, p, 7, "nb " + std::to_string((w + 63) % 64) + " " + hex(value, 12) + " " + std::to_string(arrival));
        if (f.input->info.size() == K && i <= MAX_ITER) {
            // bit errors of every iteration, for the error-rate report only
            auto &stat = f.result.per_iteration[i - 1];
            if (stat.bit_errors < 0)
                stat.bit_errors = 0;
            for (int bit = 0; bit < 32; ++bit)
                stat.bit_errors += static_cast<int>(((part.decision_word[w] >> bit) & 1) != static_cast<uint32_t>(f.input->info[32 * w + bit]));
        }
    }
}

void Decoder::statistics_done(FrameState &f, int iteration)
{
    int min_mag = 255, sum_mag = 0;
    for (int p = 0; p < PARTS; ++p) {
        min_mag = std::min(min_mag, f.part[p].stat_min[iteration]);
        sum_mag += f.part[p].stat_sum[iteration];
    }
    f.result.per_iteration[iteration - 1].min_mag = min_mag;
    f.result.per_iteration[iteration - 1].sum_mag = sum_mag;
    const Settings &s = f.settings;
    bool rule = s.early_en && iteration >= s.min_iter && min_mag >= s.threshold;
    if (iteration < f.iterations && rule) {
        f.iterations = iteration + 1;
        f.early = 1;
    }
    if (iteration == f.iterations) {
        f.result.iterations = f.iterations;
        f.result.early = f.early;
        f.result.min_mag = min_mag;
        f.result.sum_mag = sum_mag;
    }
}

void Decoder::emit(FrameState &f, int p, int tau, long cycle)
{
    const Interleaver &il = interleaver();
    long t_cycle = cycle + 4;
    Partition &part = f.part[p];

    int forward = tau + R;
    if (forward >= 0 && forward < 512 * f.iterations) {
        int slot = forward >> 5, s = forward & 31;
        int j = 32 * (4 * (slot % 16) + p) + s;
        by_t_cycle_[t_cycle].push_back({INNER_READ, f.index, p, tau, j, j, 0, t_cycle});
        by_t_cycle_[t_cycle].push_back({OUTER_READ, f.index, p, tau, j, il.pi[j], 0, t_cycle});
    }

    while (!part.writes.empty() && part.writes.front().tau == tau) {
        const PendingEmission &e = part.writes.front();
        by_t_cycle_[t_cycle].push_back({e.kind, f.index, p, tau, e.step, e.addr, e.data, t_cycle});
        long rel = t_cycle - f.result.start;
        if (e.kind == INNER_WRITE)
            trace_line(f, tau, p, 2, "iw " + std::to_string(rel) + " " + hex(e.addr, 3) + " " + hex(e.data, 4));
        else
            trace_line(f, tau, p, 3, "ow " + std::to_string(rel) + " " + hex(e.step, 3) + " " + hex(e.addr, 3) + " " + hex(e.data, 4));
        part.writes.pop_front();
    }
    if (!part.writes.empty() && part.writes.front().tau < tau)
        fail("write emission order broken");

    // decision word: 3 steps after the window's last backward step, final iteration only
    if (tau >= 35 && ((tau - 3) & 31) == 31) {
        int slot = (tau - 3) >> 5;
        int i = (slot - 1) / 16 + 1;
        int w = 4 * ((slot - 1) % 16) + p;
        if (i == f.iterations) {
            f.result.decisions[w] = part.decision_word[w];
            long arrival = cycle + RESULT_CHUNKS + 1 - f.result.start;
            trace_line(f, tau, p, 4, "hd " + std::to_string(w) + " " + hex(part.decision_word[w], 8) + " " + std::to_string(arrival));
        }
    }

    if (tau >= 512 + 34 && (tau - 34) % 512 == 0) {
        int i = (tau - 34) / 512;
        if (i <= f.iterations)
            trace_line(f, tau, p, 5, "st " + hex(part.stat_min[i], 2) + " " + hex(part.stat_sum[i], 5) + " " +
                                         std::to_string(cycle + RESULT_CHUNKS + 1 - f.result.start));
    }
}

void Decoder::execute(FrameState &f, int tau, long cycle)
{
    int frame_steps = 512 * f.iterations;
    for (int p = 0; p < PARTS; ++p) {
        if (tau >= 0 && tau < frame_steps)
            forward_step(f, p, tau, cycle);
        if (tau >= 32 && tau < frame_steps + 32)
            backward_step(f, p, tau, cycle);
        emit(f, p, tau, cycle);
    }
    if (tau >= 512 + 34 && (tau - 34) % 512 == 0) {
        int i = (tau - 34) / 512;
        if (i <= f.iterations)
            statistics_done(f, i);
    }
    if (tau == f.tau_end())
        flush_trace(f);
}

void Decoder::resolve_read(const Request &req, long access)
{
    FrameState &f = *frames_[req.frame];
    bool inner = req.kind == INNER_READ;
    uint16_t word = inner ? array_a_[req.addr] : array_b_[req.addr];
    const WriteRecord &rec = inner ? last_a_[req.addr] : last_b_[req.addr];
    Source source = FROM_MEMORY;
    if (rec.t_cycle >= 0) {
        if (rec.t_cycle > access - 1)
            fail("value rule violated");
        if (rec.access < 0 || rec.access > access)
            source = FROM_QUEUE;
        else if (rec.access == access)
            source = FROM_SAME_CYCLE;
    }
    int array = inner ? 0 : 1;
    stats_.reads[array][source]++;
    long delay = access - req.t_cycle;
    if (source == FROM_SAME_CYCLE) {
        // delay of the queued side: the outer read on array B, the outer write on array A
        long queued = inner ? access - rec.t_cycle : delay;
        stats_.same_cycle_by_delay[array][std::min(15L, queued)]++;
        f.result.same_cycle[array]++;
    }

    ReadResponse &resp = inner ? f.inner_apriori[req.part][req.tau + R] : f.outer_apriori[req.part][req.tau + R];
    resp.word = word;
    resp.ready = access + 4;

    long t_rel = req.t_cycle - f.result.start;
    long m_rel = access - f.result.start;
    if (inner)
        trace_line(f, req.tau, req.part, 0,
                   "ir " + std::to_string(t_rel) + " " + std::to_string(m_rel) + " " + hex(req.addr, 3) + " " + hex(word, 4) + " " +
                       source_name[source]);
    else
        trace_line(f, req.tau, req.part, 1,
                   "or " + std::to_string(t_rel) + " " + std::to_string(m_rel) + " " + hex(req.step, 3) + " " + hex(req.addr, 3) + " " +
                       hex(word, 4) + " " + source_name[source]);
}

void Decoder::memory_cycle(long cycle)
{
    // queue occupancy must equal the virtual counter of 6 cycles before
    auto hist = vcnt_history_.find(cycle - 6);
    for (int b = 0; b < 4; ++b) {
        int occ_r = static_cast<int>(read_queue_[b].size());
        int occ_w = static_cast<int>(write_queue_[b].size());
        int expect_r = hist == vcnt_history_.end() ? 0 : hist->second[b];
        int expect_w = hist == vcnt_history_.end() ? 0 : hist->second[4 + b];
        if (occ_r != expect_r || occ_w != expect_w)
            fail("queue occupancy differs from vcnt at cycle " + std::to_string(cycle));
    }
    if (hist != vcnt_history_.end())
        vcnt_history_.erase(vcnt_history_.begin(), std::next(hist));

    // write queues issue first so that a same-cycle read sees the access
    for (int b = 0; b < 4; ++b) {
        if (write_queue_[b].empty())
            continue;
        Request req = write_queue_[b].front();
        write_queue_[b].pop_front();
        WriteRecord &rec = last_a_[req.addr];
        if (rec.t_cycle == req.t_cycle)
            rec.access = cycle;
    }
    for (int b = 0; b < 4; ++b) {
        if (read_queue_[b].empty())
            continue;
        Request req = read_queue_[b].front();
        read_queue_[b].pop_front();
        resolve_read(req, cycle);
    }
    for (const Request &req : inner_reads_next_)
        resolve_read(req, cycle);
    inner_reads_next_.clear();

    // requests at their T-cycle, partition order
    auto due = by_t_cycle_.find(cycle);
    if (due != by_t_cycle_.end()) {
        std::vector<Request> reqs = std::move(due->second);
        by_t_cycle_.erase(due);
        std::stable_sort(reqs.begin(), reqs.end(), [](const Request &a, const Request &b) { return a.part < b.part; });
        for (const Request &req : reqs) {
            int bank = (req.addr >> 5) & 3;
            switch (req.kind) {
            case INNER_READ:
                inner_reads_next_.push_back(req);
                break;
            case INNER_WRITE:
                array_b_[req.addr] = req.data;
                last_b_[req.addr] = {cycle, cycle + 1};
                break;
            case OUTER_READ:
                read_queue_[bank].push_back(req);
                if (static_cast<int>(read_queue_[bank].size()) > depth_)
                    fail("read queue overflow");
                break;
            case OUTER_WRITE:
                array_a_[req.addr] = req.data;
                last_a_[req.addr] = {cycle, -1};
                write_queue_[bank].push_back(req);
                if (static_cast<int>(write_queue_[bank].size()) > depth_)
                    fail("write queue overflow");
                break;
            }
        }
    }
}

std::vector<FrameResult> Decoder::run(const std::vector<const Frame *> &frames, const std::vector<Settings> &settings)
{
    size_t next_frame = 0;
    FrameState *active = nullptr;
    int next_tau = 0;
    long last_end = -1;
    long cycle = 0;
    long idle_since = -1;

    for (;;) {
        // partitions execute the step advanced two cycles before
        auto exec = execute_at_.find(cycle);
        if (exec != execute_at_.end()) {
            execute(*frames_[exec->second.first], exec->second.second, cycle);
            execute_at_.erase(exec);
        }

        memory_cycle(cycle);

        // frame control
        bool vcnt_zero = std::all_of(vcnt_, vcnt_ + 8, [](int v) { return v == 0; });
        bool may_start = !active && cycle > last_end && vcnt_zero;
        if (may_start && !frames_.empty() && frames_.back()->result.next_start < 0)
            frames_.back()->result.next_start = cycle;
        if (may_start && next_frame < frames.size()) {
            auto state = std::make_unique<FrameState>();
            state->index = static_cast<int>(next_frame);
            state->settings = settings[next_frame];
            state->input = frames[next_frame];
            parity_ ^= 1;
            state->parity = parity_;
            state->iterations = state->settings.max_iter;
            state->result.start = cycle;
            state->result.per_iteration.resize(MAX_ITER);
            for (int p = 0; p < PARTS; ++p) {
                state->inner_apriori[p].assign(512 * MAX_ITER, ReadResponse());
                state->outer_apriori[p].assign(512 * MAX_ITER, ReadResponse());
                for (int i = 0; i <= MAX_ITER; ++i) {
                    state->part[p].stat_min[i] = 255;
                    state->part[p].stat_sum[i] = 0;
                }
            }
            state->a_in.assign(MAX_ITER + 1, {});
            state->a_out.assign(MAX_ITER + 1, {});
            state->b_in.assign(MAX_ITER + 1, {});
            state->b_out.assign(MAX_ITER + 1, {});
            frames_.push_back(std::move(state));
            active = frames_.back().get();
            next_tau = -R;
            ++next_frame;
        }

        int counts[8] = {};
        bool adv = false;
        if (active) {
            new_requests(*active, next_tau, counts);
            adv = true;
            for (int q = 0; q < 8; ++q) {
                if (vcnt_[q] - (vcnt_[q] > 0) + counts[q] > depth_) {
                    adv = false;
                    stats_.stall_by_queue[q]++;
                }
            }
            if (!adv) {
                stats_.stall_cycles++;
                active->result.stall_cycles++;
                if (vcnt_zero)
                    fail("deadlock: step " + std::to_string(next_tau) + " needs more queue entries than COLLISION_DEPTH");
            }
        }
        std::array<int, 8> before;
        for (int q = 0; q < 8; ++q) {
            before[q] = vcnt_[q];
            if (active || !vcnt_zero) {
                stats_.occupancy_hist[q][vcnt_[q]]++;
            }
            vcnt_[q] = vcnt_[q] - (vcnt_[q] > 0) + (adv ? counts[q] : 0);
        }
        if (active || !vcnt_zero)
            stats_.occupancy_cycles++;
        vcnt_history_[cycle] = before;
        if (adv) {
            execute_at_[cycle + 2] = {active->index, next_tau};
            if (next_tau == active->tau_end()) {
                active->result.end = cycle;
                last_end = cycle;
                active = nullptr;
            }
            ++next_tau;
        }

        bool busy = active || next_frame < frames.size() || (!frames_.empty() && frames_.back()->result.next_start < 0) || !execute_at_.empty() || !by_t_cycle_.empty() ||
                    !inner_reads_next_.empty();
        for (int b = 0; b < 4; ++b)
            busy = busy || !read_queue_[b].empty() || !write_queue_[b].empty();
        if (!busy) {
            if (idle_since < 0)
                idle_since = cycle;
            if (cycle - idle_since > 8)
                break;
        } else {
            idle_since = -1;
        }
        ++cycle;
        if (cycle > 100000000L)
            fail("simulation does not terminate");
    }

    std::vector<FrameResult> results;
    for (auto &f : frames_)
        results.push_back(f->result);
    return results;
}

// files

std::vector<std::string> read_hex_lines(const std::string &path)
{
    std::ifstream in(path);
    if (!in)
        fail("cannot read " + path);
    std::vector<std::string> lines;
    std::string line;
    while (std::getline(in, line)) {
        if (line.rfind("//", 0) == 0)
            continue;
        while (!line.empty() && (line.back() == '\r' || line.back() == ' '))
            line.pop_back();
        if (line.empty())
            continue;
        lines.push_back(line);
    }
    return lines;
}

uint64_t parse_hex(const std::string &text, const std::string &where)
{
    if (text.empty() || text.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
        fail("bad hex value '" + text + "' in " + where);
    return std::stoull(text, nullptr, 16);
}

std::vector<uint64_t> llr_beats(const Frame &frame)
{
    std::vector<uint64_t> beats(512);
    for (int b = 0; b < 512; ++b) {
        uint64_t beat = 0;
        for (int q = 0; q < 4; ++q) {
            int pair = 4 * b + q;
            uint64_t even = static_cast<uint64_t>(frame.llr[2 * pair] & 63);
            uint64_t odd = static_cast<uint64_t>(frame.llr[2 * pair + 1] & 63);
            beat |= (even | (odd << 6)) << (12 * q);
        }
        beats[b] = beat;
    }
    return beats;
}

int sext6(uint64_t v) { return (v & 32) ? static_cast<int>(v & 63) - 64 : static_cast<int>(v & 63); }

Frame frame_from_beats(const std::vector<std::string> &lines, size_t first, const std::string &where)
{
    Frame frame;
    frame.llr.resize(2 * K);
    for (int b = 0; b < 512; ++b) {
        uint64_t beat = parse_hex(lines[first + b], where);
        for (int q = 0; q < 4; ++q) {
            int pair = 4 * b + q;
            frame.llr[2 * pair] = sext6(beat >> (12 * q));
            frame.llr[2 * pair + 1] = sext6(beat >> (12 * q + 6));
        }
    }
    return frame;
}

struct Options {
    int depth = 5;
    int frames = 1;
    uint64_t seed = 1;
    double ebn0 = 1.5;
    Settings settings;
    std::string settings_file;
    std::string trace_file;
    std::string case_dir;
    std::string case_title;
    std::string replay_dir;
    bool iteration_stats = false;
    bool decisions = false;
    bool dump_dither = false;
};

void usage()
{
    std::puts("usage: sccc_model [--depth Q] [--frames N] [--seed S] [--ebn0 DB]\n"
              "                  [--max-iter N] [--min-iter N] [--threshold N] [--early 0|1] [--settings FILE]\n"
              "                  [--trace FILE] [--case DIR [--title TEXT]] [--replay DIR]\n"
              "                  [--iteration-stats] [--decisions] [--dump-dither]");
}

Options parse_options(int argc, char **argv)
{
    Options o;
    for (int a = 1; a < argc; ++a) {
        std::string arg = argv[a];
        auto value = [&]() -> std::string {
            if (a + 1 >= argc)
                fail("option " + arg + " needs a value");
            return argv[++a];
        };
        if (arg == "--depth")
            o.depth = std::stoi(value());
        else if (arg == "--frames")
            o.frames = std::stoi(value());
        else if (arg == "--seed")
            o.seed = std::stoull(value());
        else if (arg == "--ebn0")
            o.ebn0 = std::stod(value());
        else if (arg == "--max-iter")
            o.settings.max_iter = std::stoi(value());
        else if (arg == "--min-iter")
            o.settings.min_iter = std::stoi(value());
        else if (arg == "--threshold")
            o.settings.threshold = std::stoi(value());
        else if (arg == "--early")
            o.settings.early_en = std::stoi(value());
        else if (arg == "--settings")
            o.settings_file = value();
        else if (arg == "--trace")
            o.trace_file = value();
        else if (arg == "--case")
            o.case_dir = value();
        else if (arg == "--title")
            o.case_title = value();
        else if (arg == "--replay")
            o.replay_dir = value();
        else if (arg == "--iteration-stats")
            o.iteration_stats = true;
        else if (arg == "--decisions")
            o.decisions = true;
        else if (arg == "--dump-dither")
            o.dump_dither = true;
        else if (arg == "-h" || arg == "--help") {
            usage();
            std::exit(0);
        } else
            fail("unknown option " + arg);
    }
    if (o.depth < 2 || o.depth > 8)
        fail("--depth must be 2..8");
    if (o.frames < 1)
        fail("--frames must be at least 1");
    return o;
}

Settings checked(Settings s)
{
    s.max_iter = std::min(MAX_ITER, std::max(1, s.max_iter));
    if (s.min_iter < 0 || s.min_iter > 15 || s.threshold < 0 || s.threshold > 255 || (s.early_en != 0 && s.early_en != 1))
        fail("setting out of range");
    return s;
}

std::vector<Settings> read_settings(const std::string &path, int frames)
{
    std::ifstream in(path);
    if (!in)
        fail("cannot read " + path);
    std::vector<Settings> list;
    std::string line;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream fields(line);
        Settings s;
        if (!(fields >> s.max_iter >> s.min_iter >> s.threshold >> s.early_en))
            fail("bad settings line '" + line + "'");
        list.push_back(checked(s));
    }
    if (static_cast<int>(list.size()) != frames)
        fail("settings file has " + std::to_string(list.size()) + " lines for " + std::to_string(frames) + " frames");
    return list;
}

void write_case(const Options &o, const std::vector<Frame> &frames, const std::vector<Settings> &settings,
                const std::vector<FrameResult> &results, const Statistics &stats, long period)
{
    std::string command = "python3 model/gen_cases.py";
    auto open = [&](const std::string &name) {
        std::string path = o.case_dir + "/" + name;
        FILE *file = std::fopen(path.c_str(), "w");
        if (!file)
            fail("cannot write " + path);
        return file;
    };

    FILE *txt = open("frames.txt");
    std::fprintf(txt, "# generated by %s, do not edit\n", command.c_str());
    if (!o.case_title.empty())
        std::fprintf(txt, "# %s\n", o.case_title.c_str());
    std::fprintf(txt, "# COLLISION_DEPTH %d, Eb/N0 %.2f dB, seed %llu, frame period %ld run cycles (frame 0 start to frame 1 start)\n",
                 o.depth, o.ebn0, static_cast<unsigned long long>(o.seed), period);
    std::fprintf(txt, "# same-row same-cycle cases in this case, by issue delay m - T of the queued side:\n");
    for (int a = 0; a < 2; ++a) {
        std::fprintf(txt, "#   %s:", a == 0 ? "array A, inner read meets queued outer write" : "array B, queued outer read meets inner write");
        for (int d = 1; d <= o.depth; ++d)
            std::fprintf(txt, " d%d %ld", d, stats.same_cycle_by_delay[a][d]);
        std::fprintf(txt, "\n");
    }
    std::fprintf(txt, "# inner reads forwarded from a write queue: %ld\n", stats.reads[0][FROM_QUEUE]);
    std::fprintf(txt, "# expected per frame: iterations early min_mag sum_mag run_cycles period bit_errors\n");
    for (size_t f = 0; f < frames.size(); ++f) {
        const FrameResult &r = results[f];
        int errors = 0;
        for (int k = 0; k < K; ++k)
            errors += static_cast<int>(((r.decisions[k >> 5] >> (k & 31)) & 1) != static_cast<uint32_t>(frames[f].info[k]));
        std::fprintf(txt, "#   frame %zu: %d %d %d %d %ld %ld %d\n", f, r.iterations, r.early, r.min_mag, r.sum_mag, r.run_cycles(),
                     r.next_start - r.start, errors);
    }
    std::fprintf(txt, "# index max_iter min_iter threshold early_en\n");
    for (size_t f = 0; f < frames.size(); ++f) {
        const Settings &s = settings[f];
        std::fprintf(txt, "%zu %d %d %d %d\n", f, s.max_iter, s.min_iter, s.threshold, s.early_en);
    }
    std::fclose(txt);

    FILE *ctrl = open("ctrl.hex");
    std::fprintf(ctrl, "// generated by %s: CTRL value per frame\n", command.c_str());
    for (const auto &s : settings)
        std::fprintf(ctrl, "%08x\n", s.ctrl());
    std::fclose(ctrl);

    FILE *llr = open("llr.hex");
    std::fprintf(llr, "// generated by %s: 512 beats per frame\n", command.c_str());
    for (const auto &frame : frames)
        for (uint64_t beat : llr_beats(frame))
            std::fprintf(llr, "%012llx\n", static_cast<unsigned long long>(beat));
    std::fclose(llr);

    FILE *dec = open("dec.hex");
    std::fprintf(dec, "// generated by %s: 64 decision words per frame\n", command.c_str());
    for (const auto &r : results)
        for (uint32_t word : r.decisions)
            std::fprintf(dec, "%08x\n", word);
    std::fclose(dec);

    FILE *status = open("status.hex");
    std::fprintf(status, "// generated by %s: run cycles, iterations, early, min_mag, sum_mag\n", command.c_str());
    for (const auto &r : results)
        std::fprintf(status, "%016llx\n", static_cast<unsigned long long>(r.status()));
    std::fclose(status);

    FILE *meta = open("meta.hex");
    std::fprintf(meta, "// generated by %s: frames, frame period\n", command.c_str());
    std::fprintf(meta, "%08x\n", static_cast<unsigned>(((frames.size() & 0xffff) << 16) | (static_cast<unsigned long>(period) & 0xffff)));
    std::fclose(meta);
}

} // namespace

int main(int argc, char **argv)
{
    Options o = parse_options(argc, argv);
    const Interleaver &il = interleaver();

    if (o.dump_dither) {
        for (int r = 0; r < 128; ++r)
            std::printf("%d %d\n", il.dither[r], il.bank[r]);
        return 0;
    }

    std::vector<Frame> frames;
    std::vector<Settings> settings;
    std::vector<std::string> expected_dec, expected_status, expected_meta;
    if (!o.replay_dir.empty()) {
        std::vector<std::string> ctrl = read_hex_lines(o.replay_dir + "/ctrl.hex");
        std::vector<std::string> llr = read_hex_lines(o.replay_dir + "/llr.hex");
        expected_dec = read_hex_lines(o.replay_dir + "/dec.hex");
        expected_status = read_hex_lines(o.replay_dir + "/status.hex");
        expected_meta = read_hex_lines(o.replay_dir + "/meta.hex");
        if (llr.size() != 512 * ctrl.size() || expected_dec.size() != 64 * ctrl.size() || expected_status.size() != ctrl.size() ||
            expected_meta.size() != 1)
            fail("case " + o.replay_dir + " has inconsistent file lengths");
        for (size_t f = 0; f < ctrl.size(); ++f) {
            settings.push_back(settings_from_ctrl(static_cast<uint32_t>(parse_hex(ctrl[f], "ctrl.hex"))));
            frames.push_back(frame_from_beats(llr, 512 * f, "llr.hex"));
        }
        o.frames = static_cast<int>(frames.size());
    } else {
        for (int f = 0; f < o.frames; ++f)
            frames.push_back(make_frame(o.seed, f, o.ebn0));
        if (o.settings_file.empty())
            settings.assign(o.frames, checked(o.settings));
        else
            settings = read_settings(o.settings_file, o.frames);
    }

    FILE *trace = nullptr;
    if (!o.trace_file.empty()) {
        trace = std::fopen(o.trace_file.c_str(), "w");
        if (!trace)
            fail("cannot write " + o.trace_file);
        std::fprintf(trace, "# frame tau part kind T m fields (see README.rst)\n");
    }

    std::vector<const Frame *> inputs;
    for (const auto &f : frames)
        inputs.push_back(&f);
    Decoder decoder(o.depth, trace);
    std::vector<FrameResult> results = decoder.run(inputs, settings);
    if (trace)
        std::fclose(trace);
    const Statistics &stats = decoder.stats();

    std::vector<long> periods(results.size(), -1);
    for (size_t f = 0; f < results.size(); ++f)
        periods[f] = results[f].next_start - results[f].start;
    long period = periods[0];

    long total_errors = 0;
    for (size_t f = 0; f < results.size(); ++f) {
        const FrameResult &r = results[f];
        int errors = 0;
        if (frames[f].info.size() == K)
            for (int k = 0; k < K; ++k)
                errors += static_cast<int>(((r.decisions[k >> 5] >> (k & 31)) & 1) != static_cast<uint32_t>(frames[f].info[k]));
        total_errors += errors;
        std::printf("frame %zu iterations %d early %d min_mag %d sum_mag %d run_cycles %ld stall_cycles %ld start %ld period %ld "
                    "bit_errors %d same_cycle_a %ld same_cycle_b %ld status %016llx\n",
                    f, r.iterations, r.early, r.min_mag, r.sum_mag, r.run_cycles(), r.stall_cycles, r.start, periods[f], errors,
                    r.same_cycle[0], r.same_cycle[1], static_cast<unsigned long long>(r.status()));
        if (o.iteration_stats)
            for (int i = 0; i < r.iterations; ++i)
                std::printf("  iteration %d min_mag %d sum_mag %d bit_errors %d\n", i + 1, r.per_iteration[i].min_mag,
                            r.per_iteration[i].sum_mag, r.per_iteration[i].bit_errors);
        if (o.decisions)
            for (int w = 0; w < WINDOWS; ++w)
                std::printf("  %08x\n", r.decisions[w]);
    }

    std::printf("summary frames %zu depth %d bit_errors %ld ber %.3e stall_cycles %ld min_response_slack %d\n", results.size(), o.depth,
                total_errors, static_cast<double>(total_errors) / (static_cast<double>(K) * static_cast<double>(results.size())),
                stats.stall_cycles, stats.min_response_slack);
    const char *queue_name[8] = {"RQ0", "RQ1", "RQ2", "RQ3", "WQ0", "WQ1", "WQ2", "WQ3"};
    for (int q = 0; q < 8; ++q) {
        std::printf("queue %s blocking_cycles %ld occupancy", queue_name[q], stats.stall_by_queue[q]);
        for (int n = 0; n <= o.depth; ++n)
            std::printf(" %ld", stats.occupancy_hist[q][n]);
        std::printf("\n");
    }
    const char *array_name[2] = {"A (inner reads)", "B (outer reads)"};
    for (int a = 0; a < 2; ++a) {
        std::printf("array %s reads mem %ld queue %ld same_cycle %ld; same_cycle by delay", array_name[a], stats.reads[a][0],
                    stats.reads[a][1], stats.reads[a][2]);
        for (int d = 1; d <= o.depth; ++d)
            std::printf(" d%d %ld", d, stats.same_cycle_by_delay[a][d]);
        std::printf("\n");
    }

    if (!o.case_dir.empty())
        write_case(o, frames, settings, results, stats, period);

    if (!o.replay_dir.empty()) {
        int mismatches = 0;
        for (size_t f = 0; f < results.size(); ++f) {
            for (int w = 0; w < WINDOWS; ++w)
                if (parse_hex(expected_dec[64 * f + w], "dec.hex") != results[f].decisions[w]) {
                    if (mismatches++ < 10)
                        std::printf("mismatch frame %zu window %d: dec.hex %s, model %08x\n", f, w, expected_dec[64 * f + w].c_str(),
                                    results[f].decisions[w]);
                }
            if (parse_hex(expected_status[f], "status.hex") != results[f].status()) {
                if (mismatches++ < 10)
                    std::printf("mismatch frame %zu status: status.hex %s, model %016llx\n", f, expected_status[f].c_str(),
                                static_cast<unsigned long long>(results[f].status()));
            }
        }
        uint64_t meta = parse_hex(expected_meta[0], "meta.hex");
        uint64_t model_meta = ((results.size() & 0xffff) << 16) | (static_cast<unsigned long>(period) & 0xffff);
        if (meta != model_meta) {
            mismatches++;
            std::printf("mismatch meta: meta.hex %08llx, model %08llx\n", static_cast<unsigned long long>(meta),
                        static_cast<unsigned long long>(model_meta));
        }
        std::printf("replay %s: %d mismatches\n", o.replay_dir.c_str(), mismatches);
        return mismatches ? 1 : 0;
    }
    return 0;
}
