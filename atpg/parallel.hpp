// Work sharing over threads
#pragma once

#include <algorithm>
#include <atomic>
#include <exception>
#include <mutex>
#include <thread>
#include <vector>

namespace atpg {

// Call work(index, thread) for every index; results must not depend on which thread runs an index
template <class Work>
void parallel_for(int threads, int count, int chunk, Work work) {
    if (count <= 0) return;
    threads = std::max(1, std::min(threads, (count + chunk - 1) / chunk));
    std::atomic<int> next{0};
    std::exception_ptr failure;
    std::mutex lock;
    auto body = [&](int thread) {
        try {
            while (true) {
                int begin = next.fetch_add(chunk);
                if (begin >= count) break;
                int end = std::min(count, begin + chunk);
                for (int index = begin; index < end; ++index) work(index, thread);
            }
        } catch (...) {
            std::lock_guard<std::mutex> guard(lock);
            if (!failure) failure = std::current_exception();
            next = count;
        }
    };
    if (threads == 1) {
        body(0);
    } else {
        std::vector<std::thread> pool;
        for (int thread = 0; thread < threads; ++thread) pool.emplace_back(body, thread);
        for (std::thread& worker : pool) worker.join();
    }
    if (failure) std::rethrow_exception(failure);
}

}  // namespace atpg
